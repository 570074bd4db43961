Global route with lane fences
=============================

The two global routes of the unfenced placement (clock_tree_first.rst) left 2 overflowing Metal5 gcells
at the west edge of the tap banks, and their timing at global route was far off: setup -12.685 ns and
hold -1.357 ns at the slow and fast corners.
The worst paths ran inside lane 1's multiplier, with single nets of 0.24 to 0.28 pF.

Cause
-----

A trace of the global-route guides against the pin boxes of every net found 806 nets whose guides reach
more than 100 um beyond their pins, up to 1,359 um.
Nearly all connect cells of one lane placed on both sides of a tap bank (for example pins at y = 954 and
1,280 um with guides reaching west to x = 540 um).
Each tap bank is 784.48 um wide and stands against the east core edge.
Over it only TopMetal1 and the half of Metal4 that its obstructions leave are free for vertical wires, so
the router takes such nets round the bank's west end, and those detours are the overflow at that end.
The placer sees only wire length and had spread lanes 2 and 3 over the strips on both sides of banks 1
and 2.

Fix
---

Synthesis keeps the four lanes and both delay lines as modules, and placement holds each lane pair, with
its delay line, lane control and bank ports, in a fence between the pin channels of its two banks
(flow/fences.tcl).
The fences reach west to the core edge, since a pair needs about 150,000 um2 and the strip between two
banks holds 160,000 um2 at most.
Reaching 560 um west of the banks, a pair filled 62.7% of its fence, and the clock tree's buffers then
left a delay-line flop with no legal place (DPL-0017).

Two tool limits shaped the script.
The global placer counts every placement blockage of the core as fixed area inside each fence, so the
soft channels in front of the macros' pin edges (216,000 um2) filled a fence to 282% (GPL-0301).
They are removed for the fenced placement, and the lane fences stop short of the banks' pin channels.
Its timing-driven mode rebuffers nets while it places, and those buffers join no fence and are kept out
of every fence: one net inside a fence ran 1,200 um out to its buffer and back (the front end's NCO path
at -5.2 ns after placement), and the rebuffering stopped on the datapath reset (RSZ-2008).
Placement is therefore routability driven only, followed by repair_design and a setup repair, and every
later buffer joins the fence that it stands in before each legalization.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Fences
     - Overflow
     - Setup at global route (slow)
     - Hold at global route
     - Wire length
   * - unfenced, second global route
     - none
     - 2
     - -12.685 ns
     - -1.357 ns
     - 4.86 m
   * - fence run 1
     - lanes and delay lines
     - 0
     - -4.998 ns before repair, -2.386 ns after
     - -1.060 ns before repair, -0.324 ns after
     - 5.21 m
   * - fence run 2
     - lanes with control and bank ports, front end in the southeast corner
     - 3,010
     - not timed
     - not timed
     - 6.71 m

Fence run 1 routed without overflow in 7 min 56 s:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          253984         96092           37.83%             0 /  0 /  0
   Metal3          622334        213478           34.30%             0 /  0 /  0
   Metal4          617395        124712           20.20%             0 /  0 /  0
   Metal5          832816        122415           14.70%             0 /  0 /  0
   TopMetal1         125173          2740            2.19%             0 /  0 /  0

Its timing stopped the stage before detailed routing.
The clock trees of groups G0 and G2 reached 4.67 and 4.80 ns at the slow corner, with skews of 1.40 and
1.57 ns and sink slews up to 1.10 ns, where the clock tree stage had estimated 3.19 ns at most.
The slowest clock nets had 2 to 8 sinks on both sides of tap bank 0, for example the shadow clock of
update engine 1 driven from the strip behind bank 0, and were routed round the bank.
The worst setup paths were the combiner's, fed from both lane fences, and the lane mux selects, which
hold repair had lengthened with three delay cells where the late capture clock made a hold miss.

Fence run 2 added the lane control and bank ports to the lane fences and put the front end in a fence in
the southeast corner, behind bank 0, where the antenna pads are.
That fence's only mouth lies between bank 0 and input chip buffer B, and the global route overflowed
3,010 tracks round it, so the front end's fence was dropped again.

Fence run 3 reached the core edge with the lane fences (54.2% full) and left the front end unfenced.
It routed globally without overflow in 3 min 41 s, but its timing at global route was far off: setup
-6.784 ns before repair and -4.572 ns after, hold -2.013 ns before and -1.060 ns after.
The clock tree of G0 reached 6.07 ns at the slow corner (2.74 ns of skew), where the clock tree stage had
estimated 3.06 ns.
Its slowest nets were branch nets with 2 or 3 sinks, driven from the corner behind bank 0 (for example
from (1,437, 665) um, 1.35 ns of slew): the tree builder places branch buffers without regard to the
macros, and the router takes their nets round the bank.

A floorplan with bank 0 on the south edge and the input chip buffers stacked in the southwest corner,
which leaves no corner behind a bank, was tried in placement only: the detailed placer found no place
for a cell at a fence edge (DPL-0017, u_core/u_rf/_4205_, and with wider fences
u_core/u_eq/u_sequencer.swap_done), and it was not pursued in the time left.
Fence run 3 was therefore routed in detail with the timing gate off (``ROUTE_TIMING_GATE=off``), to reach
a GDS and the sign-off in every mode; its results follow below.

Detailed route of fence run 3
-----------------------------

The detailed route of fence run 3 converged to no violation in 14 iterations (21 min on 8 threads).
The first antenna round after it (diodes from repair_antennas, then the detailed router again) went from
4,047 violations down to 48 to 100 and stayed there for 17 iterations and 50 minutes, with 45 shorts on
Metal4 against the tap banks' VSS pins over banks 1 and 2 (for example net core_test_mode at
(1,504.7, 1,104.9) um).
That run was stopped, the global route was split into a stage of its own, and the detailed route was
run again from the same global route with the antenna rounds left off:

::

   router violations 0
   antenna violations 54, after 0 rounds of repair

   stage route
   setup slow wns   -4.689 ns  tns  -1850.423 ns
   setup fast wns    1.787 ns  tns      0.000 ns
   hold  slow wns   -0.066 ns  tns     -0.163 ns
   hold  fast wns   -0.362 ns  tns     -2.188 ns

The clock tree of G0 reaches 5.03 ns at the slow corner with 1.94 ns of skew, and G2 4.13 ns with
1.16 ns, for the reason given above, so the setup misses come mostly from clock skew and the combiner.
The ECO stage was run with ``ECO_REPAIR=off`` on this database, which passes it on unchanged.
