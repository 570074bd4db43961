Spare pool trials
=================

Two trials put the spare pool on the placement of release 1.5 (commit 43a3ea8, whose stages up to
detailed placement are those of main) and ran the clock tree, the global route and the later stages on
it at 8 and 12 threads, in build folders of their own.
A third run took the first trial's final database through part of the sign-off command.
They decided the cluster mix, the group of each cluster's clock gate, the timing of spare gates as
enabled, the names of the tie nets, the dont_touch of the spares through the ECO rounds and a setup
check in the electrical stage's last rounds.

Trial 1: nine clusters of the first mix
---------------------------------------

The first mix held 4 flops, 3 inverters and 2 each of ``nor2`` and ``a21oi`` a cluster, 29 cells and
495.3 um2; 5 grid tiles (the north-east tile, covered by 28%, was left out at a 30% bar), 2 register
file clusters, 1 in the SPI slave and 1 at the reset synchronizers; 4,458 um2.
Every gate went on the group of most of the 32 sinks nearest it.

At the clock tree stage a grid cluster stood across the edge of a macro strip, and the tree split its
gate into a copy for each region, which stopped the stage, since the copy's enable is a dont_touch tie::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_grid_1_1_tie_1

A spare gate is now never split.
At global route the project's clock check found the spare flops unclocked, since the timer carries no
clock through a gate whose GATE is tied low::

  bist fast: 36 register clock pins get no pad clock

The flow's clock balance reads the same timing, so it left the spare flops out, and on the routed
layout they stood 0.3 ns ahead of every other sink::

  func slow clk_core rise, skew 0.877 ns:
  earliest spare_rf_1_sdfrbpq_1_0/CLK 1.818
  latest u_core/u_pl/u_chip_buffer_b.read_data[7]$_DFF_P_/CLK 2.695

The flow and the clock check now time the spare gates with a case of 1 on GATE (``time_spare_gates``).

The ECO stage ended at +0.098 ns of setup.
The electrical stage's design repair then put a buffer on a flop output of 0.237 pF, and the buffer's
own net of eight loads came out at 0.210 pF once routed, so setup read +0.172 ns on the stage's
estimate and -0.147 ns on its extraction; the last rounds looked only at hold and slew.
They now repair setup under the 0.1 ns margin as well.

The sign-off command on the final database failed gatesim, equiv, rtl, structure, crossings, power and
ir before they started, since a tie cell and its net had the same name, and parasitics on the 63 tie
nets::

  ERROR: Cannot add cell `\spare_grid_0_0_tie_1' because a signal with the same name was already created
  63 of 55416 loaded nets have no or partial parasitics (unrouted or open?): spare_grid_0_0_tie_1, ...

With the nets renamed ``spare_*_tie_net_*`` in a copy of that database, ``signoff run --only
structure,equiv,crossings,parasitics`` passed 4 of 4, so the extra flops and the tied gates need no entry.
The same run passed constrained and electrical: unclocked spare flops count as constant, and no tie
net has more than 8 loads.
The ECO rounds also cleared every dont_touch for their antenna repair, the spares' too; they now set it
again on the spares at the end of each round.

Trial 2: ten clusters of the sized mix
--------------------------------------

The mix was set from the sizing step and the design review (EC-6, EC-7, EC-9): 3 flops, 6 inverters,
3 each of ``nor2`` and ``a21oi`` a cluster, 34 cells and 471.7 um2; all 6 tiles at a 25% bar; the
control clusters on the group of most of their unit's registers.
The spares report lists G3 for both register file clusters and the reset cluster.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Trial 1
     - Trial 2
   * - Setup at global route, slow (ns)
     - -0.059
     - -0.134
     - -0.305
   * - Setup after route, ECO and electrical stage (ns)
     - -0.111, +0.040, +0.130
     - -0.137, +0.098, -0.147
     - -0.220, +0.293, +0.294
   * - Hold after the electrical stage, fast (ns)
     - +0.101
     - +0.100
     - +0.100
   * - Global route overflow
     - 0
     - 0
     - 0
   * - G0 trunk end input, slow (ns)
     - 0.292 at global route, under 0.217 final
     - 0.443 at global route, 0.279 after route
     - under 0.217 final
   * - Func skew, final, slow (ns)
     - 0.542
     - 0.877 (spare flops unbalanced)
     - 0.506
   * - Largest insertion, final, slow (ns)
     - 3.191
     - not measured
     - 3.357 (falling groups, shift)

The global route of trial 2 was 0.305 ns short, on a 7 ns carry chain of the pilot loop's update
arithmetic whose launch clock rose with G2's latest sink (3.143 ns against 3.047 ns in trial 1); G2's
latest is a despreader register, not a spare, so the rise is the tree's own variation on a changed
placement.
The ECO stage repaired it to +0.293 ns.
On trial 2's final layout the project's clock check passed in every mode at both corners, with the
spare gates timed as enabled; its largest clock-path transition was 0.217 ns at the clock pad's output.
In both trials G0's trunk ran on Metal4 and Metal5 with no TopMetal1 (release 1.5: 187 um of it), which
the global route estimate of trial 1 read as 0.443 ns at its end, over the 0.30 ns limit, and its routed
extraction as 0.279 ns; on trial 2's final layout the pin was under 0.217 ns.

Not run on trial 2: the sign-off command, the script steps other than the clock check, and power.
