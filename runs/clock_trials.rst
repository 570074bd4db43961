Clock insertion trials
======================

The second sign-off measured clock insertion up to 3.793 ns against the specification's 3.5 ns, and
0.951 ns of skew at the slow corner against 0.6 ns, with the descrambler's and the correlator's gated
registers as the latest sinks of group 2.
The routed stages now report insertion by part (``report_clock_parts`` in flow/clock_network.tcl):
pad, clock wrapper (pad output to the group mux), trunk (group mux to the trunk end at the core centre)
and group tree.

Where the insertion goes
------------------------

On the routed database of the second sign-off, timed as the sign-off times it:

.. list-table:: Insertion by part, slow corner, latest sink (ns)
   :header-rows: 1

   * - Group
     - Pad edge
     - Pad
     - Wrapper
     - Trunk
     - Tree
     - Total
   * - G0
     - rise
     - 0.444
     - 0.235
     - 0.446
     - 2.000
     - 3.125
   * - G1
     - fall
     - 1.078
     - 0.317
     - 0.430
     - 2.026
     - 3.851
   * - G2
     - rise
     - 0.444
     - 0.249
     - 0.420
     - 2.793
     - 3.905
   * - G3
     - fall
     - 1.078
     - 0.319
     - 0.415
     - 2.007
     - 3.818

The pad figure includes the board driver of the constraints (sg13g2_buf_4): on the falling edge 0.246 ns
in the driver and 0.831 ns in the pad cell, at the load of the wrapper alone (seven pins and 70 um of
wire).
The rising edge took 0.297 ns and 0.152 ns in the clock tree stage of the first trial below.
The trunk and wrapper are within their budgets (0.7 ns and 0.5 ns).
The group tree is over its 1.5 ns in every group.
Its latest path in group 1 runs through four group-balance buffers, three strip-balance buffers, the
strip buffer and seven buf_16 levels below it, so about 0.8 ns of each tree is balance towards the
slowest branch.

In group 2 the latest sinks are the gated registers of the descrambler (fill and chip gates, 48 and 49
registers between x 800 and 1,740 um and y 1,160 and 1,758 um, on both sides of despreading buffer 0 and
tap bank 3) and of the correlator's result gate (133 registers across tap bank 0).

Trials
------

Each trial ran from placement to the global route at 4 threads on the RTL with the pilot arithmetic's
register stage; figures are the flow's clock report at the global route (slow corner, late arrival from
the pad edge, func).

.. list-table:: Trials, global route
   :header-rows: 1

   * - Trial
     - G0 max
     - G2 max
     - G2 skew
     - Outcome
   * - Flow as signed off next (fitted estimates, no clock change)
     - 3.311
     - 4.114
     - 1.004
     - kept
   * - Despreader fence (descrambler and transform registers between the despreading buffers), fitted
       wire values in the clock tree builder, buffers 250 um apart
     - 3.789
     - 5.003
     - 1.668
     - one overflow at global route (near tap bank 0), every group later; taken back
   * - Builder's latency balancing off (``-no_insertion_delay``), on the placement of the trial above
     - 3.805 at CTS
     - 3.981 at CTS
     - 1.439 at CTS
     - skew of 1.0 to 1.4 ns in every group, the latest sinks no earlier; stopped after CTS and taken back

The balance buffers are not the cause but the answer to the slowest branch: with the builder's
balancing off, the earliest sinks moved 0.8 ns earlier and the latest did not move.
The slowest branches are the two-level trees of the clock gates west of the macro stack, where the
builder made eight levels above the gate and up to five below it, about 0.13 ns each.

Together with the strip split of the clock tree stage (runs/signoff_second.rst), these are three attempts
that have not brought the insertion within 3.5 ns; the miss stays in signoff/pending with its figure from
the final run.
A tree that fans out wider than two per level above the gates, or gates cloned per strip so that no gated
group spans a macro, is the next step, and neither was tried.
