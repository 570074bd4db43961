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

Group trees built by level
--------------------------

The measurement of the unit delays (runs/clock_stage_delays.txt, from scripts/clock_stage_delays.tcl on
the routed database of a rebuild of release 1.1) showed where the old trees spent their time: the
farthest sink of each group sat 17 to 19 buf_16 levels below its tap, at 2.21 to 2.35 ns, where five
levels without repeaters would take 0.99 ns.
The group trees are therefore no longer made by the tree builder.
flow/clock_tree.tcl builds each tree from its sinks up, with leaf buffers for at most eight sinks and
levels of buf_16 above them, and gives every sink of a group the same number of stages below the trunk
end.

Each attempt below ran the clock tree stage and the global route on the placement of the rebuild at 4
threads, each in its own build folder.
Figures are the flow's clock report (late arrival at the slow corner after the edge at the clock pad,
func, flow constraints) at the end of the clock tree stage and at the end of the global route stage.

.. list-table:: Latest sink and skew by group, slow corner (ns)
   :header-rows: 1

   * - Attempt
     - Stage
     - G0
     - G1
     - G2
     - G3
     - clk_adc
     - Outcome
   * - Release 1.1 flow (rebuild)
     - global route
     - 3.311 / 0.192
     - 3.395 / 0.134
     - 4.114 / 1.004
     - 3.452 / 0.256
     - 3.782 / 0.510
     - reference; setup -0.115 ns, hold +0.051 ns
   * - 1: tree by level, one copy of each gate, gates into four buffers
     - clock tree
     - 2.786 / 0.870
     - 2.506 / 0.573
     - 3.104 / 1.171
     - 2.314 / 0.481
     - 2.894 / 0.355
     - gated nets up to 1,457 um, and the delay lines' gates (680 registers) set the trees at six levels;
       stopped at the clock tree stage
   * - 2: gate copies of at most 32 registers, rule on tree nets over 400 um
     - clock tree
     - 2.605 / 0.682
     - 2.198 / 0.247
     - 2.504 / 0.674
     - 2.229 / 0.290
     - 2.805 / 0.347
     - a gate into four leaf buffers took 0.50 ns at 0.48 ns of slew; the 62 rule nets kept the global
       route in extra iterations, and it was stopped
   * - 3: each gate into one buf_16 beside it, copies of at most 64 registers
     - clock tree
     - 2.203 / 0.278
     - 2.094 / 0.150
     - 2.303 / 0.330
     - 2.129 / 0.270
     - 2.671 / 0.114
     - kept; not routed, since its rule nets were those of attempt 2
   * - 4: rule on the trunk only
     - global route
     - 2.844 / 0.537
     - 2.529 / 0.197
     - 2.797 / 0.535
     - 2.587 / 0.432
     - 4.059 / 0.272
     - no overflow, setup -0.065 ns, hold +0.038 ns; the adc mux drove the 1,282 um top net of its tree
   * - 5: two buf_16 beside the adc and spi muxes
     - global route
     - 2.793 / 0.399
     - 2.612 / 0.227
     - 2.951 / 0.562
     - 2.721 / 0.400
     - 2.585 / 0.166
     - clk_adc mended, but its tree grew to six levels and every group to seven
   * - 7: up to eight buf_16 beside the adc mux, adc gate copies of at most eight registers
     - global route
     - 2.579 / 0.347
     - 2.487 / 0.259
     - 2.781 / 0.565
     - 2.401 / 0.362
     - 2.580 / 0.230
     - every group at five levels, setup -0.036 ns, hold +0.043 ns; skew over the four groups 0.751 ns
       from the pad, with gated branches and G3 early by up to 0.4 ns
   * - 10: 7 with the branches below and between the top buffers balanced at global route
     - global route
     - 2.717 / 0.248
     - 2.618 / 0.164
     - 2.836 / 0.571
     - 2.680 / 0.338
     - 2.977 / 0.630
     - 91 buffers; skew over the groups 0.571 ns, clk_adc 0.630 ns, setup -0.121 ns
   * - 11: every tree net balanced from the leaves up at global route
     - global route
     - 2.738 / 0.194
     - 2.644 / 0.135
     - 2.925 / 0.309
     - 2.684 / 0.144
     - 3.002 / 0.134
     - 179 buffers; released as 1.2; setup -0.131 ns, hold +0.042 ns, no overflow

Attempts 6 and 8 were checks of single changes at the clock tree stage that went into 7 and 10.
Attempt 9 was 7 with the branch balance, which first stopped with a floating point exception in the
detailed placer when the resizer inserted a buffer at this stage (a legalizing pass before the
insertion sets up the placer's rows), and then with an inconsistent parasitics state after buffers
made through the database alone (EST-0104); the resizer's insertion with an incremental global route
around it works.
A first run of attempt 4 gave the rule to the top tree nets over 800 um as well (12 nets), and the
router dropped the rule on three of them to relieve the core centre (GRT-0273).
The release 1.1 flow also drops it on some trunk nets there (four GRT-0273 warnings in its clock tree
stage log).

With attempt 11, check_clocks on the global-route database (make check-clocks-gr, insertion from the
pad input) passes every mode at the fast corner and func, bist and the falling edge of shift and capture
at the slow corner.
It fails the rising edge of shift and capture at the slow corner, with 0.890 ns of skew.
The by-part report of the stage shows why:

.. code-block:: text

   stage global_route, mode shift, slow corner, parasitics estimated from global routing
   group    pad       edge   sinks      pad  wrapper    trunk tree_min tree_max total_max
   G0       clk       rise    2037    0.152    0.244    0.412    1.420    1.613     2.421
   G1       clk       fall    1516    0.839    0.330    0.415    1.371    1.506     3.090
   G2       clk       rise    2417    0.152    0.257    0.483    1.412    1.721     2.613
   G3       clk       fall     791    0.839    0.352    0.417    1.379    1.523     3.131
   clk_adc  clk       rise     306    0.152    0.244    0.412    2.175    2.309     3.117
   clk_spi  clk       fall      67    0.839    0.352    0.417    1.502    1.531     3.138

In shift the clk_adc sinks reach 2.18 to 2.31 ns below G0's trunk end, against 1.42 to 1.61 ns for G0's
own sinks.
The feed from G0's top net to the adc mux at the south edge and the mux take about 1.07 ns, and the adc
tree below the mux was balanced up to its four farthest sinks, the adc reset and run synchronizers,
which the placer put 1,100 um from the mux beside the other reset logic and whose branch crosses the
macro stack.

Attempt 12 placed those four synchronizers a row above the adc mux in the macro stage (a trial clone,
placement and everything after it run again at 3 threads).
At global route every skew was then within its limit: 0.374 ns over the four groups in func, 0.413 ns
on the rising edge and 0.360 ns on the falling edge of shift, and 0.127 ns in clk_adc.
Insertion from the pad input reached 3.529 ns on the falling edge of shift, since the trees came out
taller (259 balance buffers against 179), and G3's tree, which runs from the core centre out to the
northwest corner and back, set the latest branch that every group was balanced up to.

.. code-block:: text

   stage global_route, mode shift, slow corner, parasitics estimated from global routing
   group    pad       edge   sinks      pad  wrapper    trunk tree_min tree_max total_max
   G0       clk       rise    2037    0.152    0.244    0.416    1.576    1.817     2.628
   G1       clk       fall    1516    0.839    0.330    0.416    1.738    1.852     3.438
   G2       clk       rise    2417    0.152    0.257    0.496    1.611    1.837     2.742
   G3       clk       fall     791    0.839    0.352    0.421    1.715    1.917     3.529
   clk_adc  clk       rise     306    0.152    0.244    0.416    1.862    1.989     2.800
   clk_spi  clk       fall      67    0.839    0.352    0.421    1.557    1.568     3.180

Attempt 13 ended each trunk at the centre of its group's sinks instead of the core centre (G3 at
(984, 1602) um, G0 at (990, 862) um), on the placement of attempt 12.
Skew stayed within its limit (0.275 ns in func, 0.369 and 0.441 ns on the rising and falling edges of
shift), and the falling edge of shift reached 3.511 ns, now through G1, whose latest branch took 1.94 ns
below its trunk end.

.. code-block:: text

   stage global_route, mode shift, slow corner, parasitics estimated from global routing
   group    pad       edge   sinks      pad  wrapper    trunk tree_min tree_max total_max
   G0       clk       rise    2037    0.152    0.244    0.422    1.712    1.884     2.702
   G1       clk       fall    1516    0.839    0.330    0.401    1.710    1.942     3.511
   G2       clk       rise    2417    0.152    0.257    0.531    1.551    1.780     2.720
   G3       clk       fall     791    0.839    0.352    0.368    1.678    1.889     3.448
   clk_adc  clk       rise     306    0.152    0.244    0.422    1.914    2.041     2.859
   clk_spi  clk       fall      67    0.839    0.352    0.368    1.512    1.525     3.084

Neither attempt was released: each needs the placement run again, and each still misses a limit at
global route.
What limits the trees now is their upper levels: at global route a buf_16 that drives eight loads over
a millimetre takes 0.3 to 0.4 ns, five such levels and the balance up to the slowest branch come to 1.7
to 1.9 ns against the 1.5 ns aim, and the falling edge leaves the tree 1.93 ns (pad 0.84 ns, wrapper
0.35 ns and trunk 0.40 ns).
The next step is to take the upper levels onto TopMetal1 (0.013 ohm/um, 0.094 fF/um under the rule
against 0.44 ohm/um and 0.21 fF/um on Metal5) within the strap-gap count, and to place the adc
synchronizers beside the adc mux as in attempt 12.

Upper levels on TopMetal1 and mux feeds
---------------------------------------

Attempts 14 to 17 combined the placements of attempts 12 and 13 with three changes: the clock nets above
the leaves on Metal5 and TopMetal1, the adc and spi muxes taken out of their groups' trees and hung on
the trunk end's net, and a measured balance of each mux branch against its group with ``test_mode`` held
at 1.
The adc synchronizers were first held beside the mux by a placement fence of 60 by 20 um, and the global
placer then diverged (GPL-0305), so they are placed by query a row above the mux after the scan swap.
Each attempt ran from the macro stage or the clock tree stage in its own build folder.

Attempt 14 gave every clock net above the leaves the layer range Metal5 to TopMetal1 in the full global
route and blocked TopMetal1 in the strap gaps of the trunk.
The router ran three rounds of 50 extra iterations (29 minutes against under 3), and dropped the trunk
rule on three of the four trunk nets to relieve the congestion (GRT-0273), so it was not measured
further.
The router applies the clock layer range to every clock net that drives no register, so it cannot be
given to the long nets alone in a full route.
Attempt 15 therefore routes everything as before and then routes the trunk and the 64 clock nets above the
leaves that span 400 um or more again, incrementally, under the Metal5 to TopMetal1 range.
The incremental router takes up a net again only where its pins changed, so one load of each net is
taken off in a first round and put back in a second; with a single round of disconnecting and
reconnecting the same pin the nets kept their old routes.

Attempt 15 met skew in the test modes but not insertion.
With ``test_mode`` at 1 the adc sinks came within 0.115 ns of G0's latest (2.999 against 2.884 ns from
the clock edge), but the latest falling sink reached 3.612 ns.
The worst branch before the balance was G2's, at 2.855 ns from the clock edge in func:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        7    0.567    0.233    0.324    1.237 ^ u_core/u_crt/clock_trunk_end_g27495/X (sg13g2_buf_16)
        6    0.355    0.170    0.354    1.590 ^ clock_tree_g2_9788476/X (sg13g2_buf_16)
        4    0.208    0.107    0.271    1.861 ^ clock_tree_g2_9738471/X (sg13g2_buf_16)
        7    0.402    0.173    0.264    2.125 ^ clock_tree_g2_9688466/X (sg13g2_buf_16)
        8    0.260    0.128    0.292    2.417 ^ clock_tree_g2_9558453/X (sg13g2_buf_16)
        4    0.146    0.134    0.260    2.677 ^ clock_tree_g2_8518349/X (sg13g2_buf_8)
        4    0.020    0.041    0.177    2.854 ^ clock_near_g28620/X (sg13g2_buf_8)

Every upper level of the tree drives 0.2 to 0.57 pF, a few millimetres of wire to loads spread over the
core, and takes 0.26 to 0.35 ns.
TopMetal1 lowers the resistance of these nets but not their capacitance, so the upper levels gained
little, and the balance then brought all four groups up to G2's latest branch.
The falling groups of shift start 0.69 ns later at the pad, which gave them 3.6 ns.

Attempt 16 let G1 and G3 end 0.25 ns below the latest group.
The falling edge of shift came down to 3.152 ns from the pad input and every skew in the test modes to
0.33 ns or less, but func skew rose to 0.556 ns, since the balance steps of about 0.1 ns left G3 0.35 ns
early.

.. code-block:: text

   stage global_route, mode shift, slow corner, parasitics estimated from global routing
   group    pad       edge   sinks      pad  wrapper    trunk tree_min tree_max total_max
   G0       clk       rise    2037    0.152    0.244    0.525    1.440    1.660     2.581
   G1       clk       fall    1516    0.839    0.330    0.412    1.391    1.570     3.152
   G2       clk       rise    2417    0.152    0.257    0.512    1.553    1.734     2.655
   G3       clk       fall     791    0.839    0.352    0.376    1.300    1.507     3.074
   clk_adc  clk       rise     306    0.152    0.244    0.525    1.636    1.768     2.689
   clk_spi  clk       fall      67    0.839    0.352    0.376    1.445    1.488     3.055

Attempt 17 is the structure of release 1.3: attempt 16 with a lead of 0.15 ns, the lockup latches at
every tree crossing, buf_8 top buffers under the adc mux (an sg13g2_mux2_2 into six buf_16 inputs gave
0.39 ns of transition), and the clock-path transition limit in the constraints.
It met every aim at global route (check_clocks on the global-route database, slow corner, insertion from
the pad input): 2.676 ns and 0.495 ns of skew in func and bist, 3.241 ns and 0.292 ns on the falling
edge and 2.676 ns and 0.306 ns on the rising edge of shift and capture, clk_adc 2.052 ns and 0.122 ns.
With ``test_mode`` at 1 the adc sinks came to 2.871 ns against G0's 2.874 ns from the clock edge, so the
adc branch needed no buffer, and the spi branch got one.
The balance added 242 buffers, and the clock tree stage 21 near-sink buffers.

.. code-block:: text

   stage global_route, mode shift, slow corner, parasitics estimated from global routing
   group    pad       edge   sinks      pad  wrapper    trunk tree_min tree_max total_max
   G0       clk       rise    2038    0.152    0.244    0.422    1.552    1.756     2.574
   G1       clk       fall    1516    0.839    0.330    0.419    1.501    1.653     3.241
   G2       clk       rise    2417    0.152    0.257    0.553    1.517    1.713     2.676
   G3       clk       fall     792    0.839    0.352    0.377    1.381    1.643     3.210
   clk_adc  clk       rise     307    0.152    0.244    0.422    1.669    1.791     2.608
   clk_spi  clk       fall      67    0.839    0.352    0.377    1.550    1.592     3.160

The clock-path transition section failed at the slow corner on 8 pins, the worst 0.384 ns at the
input of a balance buffer on G2's top net, which its trunk end drives to seven loads spread over the core
(0.57 pF), and 0.327 ns at the adc_clk pad output, which the estimate reads at 95 fF against 45 fF
extracted on release 1.2.
The fast corner passed.
On release 1.2 the same section read 0.772 ns at global route and 0.469 ns on the routed layout for the
worst pin, so the routed figure is left to the release build.
Three strap gaps that the trunk uses also hold up to eight default-width clock nets over their length,
against five that fit side by side; the global route left no overflow, so they run at different heights.
Setup at global route was -0.182 ns and hold +0.041 ns.

From attempt 11 at global route to the routed release 1.2 layout, check_clocks (slow corner, from the
pad input) moved as follows, which is what the aims of 3.45 ns and 0.50 ns allow for.

.. list-table:: Attempt 11 at global route against release 1.2 routed, slow corner (ns)
   :header-rows: 1

   * - Figure
     - Global route
     - Routed
     - Change
   * - func and bist, clk insertion
     - 2.613
     - 2.518
     - -0.095
   * - func and bist, clk skew
     - 0.426
     - 0.427
     - +0.001
   * - func and bist, clk_adc insertion
     - 2.756
     - 2.599
     - -0.157
   * - func and bist, clk_adc skew
     - 0.134
     - 0.207
     - +0.073
   * - shift and capture, falling insertion
     - 3.138
     - 3.059
     - -0.079
   * - shift and capture, falling skew
     - 0.184
     - 0.209
     - +0.025
   * - shift and capture, rising insertion
     - 3.117
     - 3.008
     - -0.109
   * - shift and capture, rising skew
     - 0.890
     - 0.851
     - -0.039

Attempt 17 was taken to the release build.

Attempt 18, run beside the release build on the placement of attempt 17 at 2 threads, cut the top net of
each group in two by location and gave the second part a copy of its driver, fed from the same net, to
lower the 0.57 pF that G2's trunk end drove.
It did not help: at global route the clock-path transition still failed on 5 pins at the slow corner
(worst 0.422 ns, at a balance buffer on G3's top net) and on one at the fast corner, func skew rose to
0.530 ns and the falling edge of shift to 3.305 ns, with setup at -0.056 ns.
The pins over the limit are the inputs of balance buffers, which stand where the load that they delay
stood, so they see the transition of the long upper net that feeds that load.

Attempt 19
----------

Attempt 19 is the structure of release 1.4: attempt 17 with the first balance buffer ahead of a load
that stands 400 um or more from its net's driver placed halfway between the two instead of at the
load's cell.
On the release 1.3 layout the four pins over the clock-path transition limit were all inputs of such
buffers: G3's top net runs from its trunk end at (974, 1583) um to a load at (1130, 578) um, and G2's
trunk end at (1091, 1134) um drives seven loads up to 816 um away, six of them through balance buffers,
so each of those buffers took the whole wire to its load onto the top net.
Halfway, the buffer drives the far half of that wire itself, and the top net carries the near half.
It was run from the clock tree database of release 1.3 (the same commit's clock tree stage) through
the global route stage at 8 threads, in a build folder of its own, and check_clocks read the
global-route database with the flow's fitted wire values:

.. code-block:: text

   stage global_route, mode shift, slow corner, parasitics estimated from global routing
   group    pad       edge   sinks      pad  wrapper    trunk tree_min tree_max total_max
   G0       clk       rise    2038    0.152    0.244    0.422    1.536    1.726     2.543
   G1       clk       fall    1516    0.839    0.330    0.419    1.405    1.573     3.161
   G2       clk       rise    2417    0.152    0.257    0.546    1.427    1.636     2.592
   G3       clk       fall     792    0.839    0.352    0.377    1.338    1.526     3.093
   clk_adc  clk       rise     307    0.152    0.244    0.422    1.605    1.727     2.544
   clk_spi  clk       fall      67    0.839    0.352    0.377    1.493    1.536     3.103

.. list-table:: Attempt 19 against attempt 17 at global route, check_clocks at the slow corner (ns)
   :header-rows: 1

   * - Figure
     - Attempt 17
     - Attempt 19
   * - func and bist, clk insertion / skew
     - 2.676 / 0.495
     - 2.592 / 0.454
   * - func and bist, clk_adc insertion / skew
     - 2.052 / 0.122
     - 2.052 / 0.122
   * - shift and capture, falling insertion / skew
     - 3.241 / 0.292
     - 3.161 / 0.255
   * - shift and capture, rising insertion / skew
     - 2.676 / 0.306
     - 2.592 / 0.238
   * - clock-path transition, worst balance buffer input
     - 0.384 (8 pins over 0.30 in all)
     - 0.244
   * - clock-path transition, adc_clk pad output
     - 0.327
     - 0.327
   * - setup, hold (fast) at global route
     - -0.182, +0.041
     - -0.086, +0.033

Every insertion and skew aim is met, and the only pin over the clock-path limit at global route is the
adc_clk pad output in func and bist, which the estimate reads at 95 fF and which was 0.261 ns on the
routed release 1.3 layout.
The balance added 242 buffers as before, and with ``test_mode`` at 1 the adc branch needed none and the
spi branch one.
The three strap gaps that the trunk shares with other clock nets are the same as in attempt 17.
Attempt 19 was taken to the release 1.4 build.

Attempt 20
----------

Attempt 20 looked at the routing rather than the clock: releases 1.3 and 1.4 both crowded the detailed
router where the pilot loop's nets cross tap bank 0 (x 1,216 to 1,301 um, y 672 to 734 um).
Release 1.4's route stood at 45 violations from its 15th iteration, all there: Metal4 shorts between
signal nets and the bank's VDD and VSS pins, and TopMetal1 shorts and spacing between two signal nets on
neighbouring tracks.
Its guides take those nets over the bank on TopMetal1 and down to Metal4 in the gcell across the bank's
south edge.
A TopMetal1 wire of the minimum 1.64 um width with its 1.64 um spacing takes two of the 2.28 um tracks,
but the global route counted every track (less the 15% adjustment), so it put about twice the nets that
fit into those strap gaps, which LS-10 had found for the clock nets alone.
Attempt 20 is attempt 19 with the TopMetal1 adjustment at 0.55 (half the tracks, less 10%), run from the
clock tree database of release 1.4 through the global route and the detailed route at 3 threads, beside
the release build.

.. list-table:: Attempt 20 against release 1.4 (attempt 19)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Attempt 20
   * - global route: extra iterations to remove overflow, overflow left
     - none needed, 0
     - 21, 0
   * - strap gaps with more clock nets than fit, trunk gaps shared
     - 3, 3
     - 0, 1
   * - setup, hold (fast) at global route
     - -0.086, +0.033
     - -0.031, +0.051
   * - check_clocks at global route, slow: func skew, falling insertion and skew, rising skew
     - 0.454, 3.161 and 0.255, 0.238
     - 0.397, 3.207 and 0.176, 0.285
   * - clock-path transition at global route, worst tree pin (slow)
     - 0.244
     - 0.294
   * - detailed route: violations by iteration
     - 22,337 ... 45 at the 15th, 0 at the 30th
     - 22,652, 5,712, 5,247, 416, 157, 59, 55, 48, 48, 4, 3, 3, 0 at the 13th
   * - detailed route: setup, hold (fast)
     - -0.384, -0.009
     - -0.425, -0.033

The detailed route was clean in 13 iterations against 30, and at 3 threads it took 81 minutes with its
extraction.
Fewer clock nets share a strap gap, and the global route moved some upper clock wiring off TopMetal1,
so the worst tree pin came to 0.294 ns at global route, 6 ps under the clock-path limit; on release 1.4
the routed figure was 0.001 ns above its global route estimate at the worst tree pin.
The ECO stage of attempt 20, at 4 threads, left no router violation (release 1.4: 14) and 1 antenna
violation after its 2 rounds of repair, with setup at -0.040 ns and hold at +0.074 ns (fast) against
+0.016 and +0.079 ns on release 1.4.
Its electrical stage ended with no router or antenna violation and no slew, capacitance or fanout miss,
with setup at +0.075 ns (release 1.4: +0.106) and hold at +0.012 ns (func, slow corner) ahead of the last
rounds, which were repairing hold to the 0.1 ns margin when this record was written (their estimate:
+0.100 ns); the last rounds' routed result was not read.
The setting is in the flow after release 1.4 and has not been through a release run.
