Timing correlation between the flow and the sign-off
=====================================================

On the layout of the second sign-off (runs/signoff_second.rst, commit 35ee78d) the worst setup slack
read -0.085 ns at global route, -2.089 ns after the detailed route and -2.924 ns in the sign-off, all in
func at the slow corner.
The flow could therefore neither judge a layout at global route nor repair it against what the sign-off
times.

Extraction
----------

The routing stage extracted once with the platform's rules and nominal via resistance, and read that
SPEF at both corners, with the flow constraints alone.
The sign-off extracts with the kit's rules and sets its own via resistances (20 ohm on Via1 to Via4,
4 ohm on TopVia1, 2.2 ohm on TopVia2), then scales capacitance by 1.12 at the slow corner and 0.88 at
the fast one (``signoff help timing``, the SPEF headers read ``*C_UNIT 1.12 PF`` and ``0.88 PF``).
The routed stages now extract the same way (``extract_corners`` in flow/load.tcl) and time func, shift
and capture at both corners, one scene each, with the mode constraints that the sign-off reads.
On the routed database of the second sign-off this reproduces the sign-off's figures exactly.

.. list-table:: Routed database of the second sign-off
   :header-rows: 1

   * - Timing
     - func setup slow
     - func hold fast
     - shift setup slow
     - shift hold fast
   * - Flow, one nominal SPEF, flow constraints
     - -2.089
     - -0.076
     - not timed
     - not timed
   * - Flow, extraction per corner, one scene per mode and corner
     - -2.924
     - -0.026
     - -0.049
     - -0.074
   * - Sign-off command
     - -2.924
     - -0.026
     - -0.049
     - -0.074

Estimates
---------

The worst path ran from a coefficient register of update engine 1 through ``u_core/u_pl/_15374_``
(sg13g2_o21ai_1), whose output net goes 312 um south across tap bank 0.
The global route took it round the west end of the bank (a 1.3 mm guide), and the detailed route
followed at 1,256 um, extracted at 0.256 pF at the slow corner, which gives 3.7 ns of delay.
The estimate priced that wire with the platform's layer values, 0.086 fF/um on Metal5 where most of the
detour runs.

A least-squares fit of the extracted capacitance of 15,081 routed nets longer than 50 um against their
wire length per layer (read from the routed DEF), and of their summed segment resistance against the
same lengths and the via count per cut layer, gives the values below (R squared 0.97 for
capacitance).
The via fit returns the sign-off's 20 ohm exactly, which checks the method.

.. list-table:: Wire values, nominal corner
   :header-rows: 1

   * - Layer
     - Platform, fF/um
     - Extracted, fF/um
     - Platform, ohm/um
     - Extracted, ohm/um
   * - Metal2
     - 0.169
     - 0.135
     - 2.54
     - 0.44
   * - Metal3
     - 0.183
     - 0.193
     - 1.54
     - 0.44
   * - Metal4
     - 0.166
     - 0.163
     - 0.63
     - 0.44
   * - Metal5
     - 0.086
     - 0.200
     - 0.68
     - 0.44
   * - TopMetal1
     - not set
     - 0.123
     - not set
     - 0.011

Every estimate of the flow (placement, clock tree, global route, and the cells that the ECO adds) now
uses the fitted values with the sign-off's via resistances and corner scaling (``corner_rc`` in
flow/load.tcl).

Result
------

.. list-table:: Setup WNS in func at the slow corner (ns)
   :header-rows: 1

   * - Layout
     - Global route
     - Detailed route, flow extraction
     - Gap
   * - Second sign-off (platform values, one nominal SPEF)
     - -0.085
     - -2.924 (as the sign-off extracts)
     - 2.84
   * - Pilot register stage, platform values with the sign-off's via resistance and corner scaling
     - -0.332
     - -1.777
     - 1.45
   * - Pilot register stage, fitted values (the final run)
     - -0.115
     - -0.518
     - 0.40

The global route now reads within 0.4 ns of the routed layout, against 2.8 ns before, but not within the
0.2 ns aimed at.
After the detailed route the worst path runs in the BIST compare logic of tap bank 0, where a
sg13g2_nand4_1 drives 0.161 pF with 2.9 ns of slew, and at the global route that path was not among the
20 worst; its routed wire was not compared with its guide, so the cause of that gap is not known.
The ECO stage repairs such slew on the extracted wires.
