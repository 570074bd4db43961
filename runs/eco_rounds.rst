ECO rounds: open clock feeds, undersized repair buffers, clock pin slew and the last slew misses
================================================================================================

The third sign-off (runs/signoff_third.rst, commit 532ead3) failed routing, DRC, LVS and parasitics on
five clock nets that its ECO stage left open, and kept setup, hold, clock pin slew and electrical misses.
This record covers the causes read from that run's databases and the trials on its routed database,
which the release build reproduced bit for bit (the same MD5 sum for route.odb, built at commit 12e91e1
from an empty build folder).

Open clock feeds
----------------

The command's own lines on the third sign-off::

    opens   5 of 57552 signal nets open: u_core/u_crt/clock_trunk_g27480 (... does not reach
            u_core/u_crt/clock_trunk_start_g27482/X), clock_split_net_g07523, clock_split_net_g17546,
            clock_split_net_g27570, clock_split_net_g37581
    rule/M5.d   4 of 'Min. Metal5 area (µm²) = 0.144'
    rule/TM1.a  4 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 μm.'

Read from route.odb and eco.odb of that run (OpenROAD sessions on the two databases):

- The 15 nets with the trunk's non-default rule had the same guides in both databases, layer by layer,
  so the ECO's incremental global route did not touch them.
- None of them gained a diode or any other pin.
- The wires of 10 of the 15 changed in the ECO (wire opcode counts such as 85 to 120, 62 to 292), and
  the five open nets are among them.

So the ECO's detailed route reworked non-default-rule wires that it had read back from the database,
where the routing stage, which routes them from their guides alone, left them whole.
The ECO and its antenna rounds now remove the wires of these 15 nets before each route and route them
anew from the trunk guides of the global routing stage (``route_ndr_nets_anew``, now in flow/eco_common.tcl).

The stage reports (flow/scene_report.tcl) now count the drivers whose nets the extraction covers only in
part (``report_parasitic_annotation``) as a miss.
Run on the third sign-off's ECO database, the report reads ``5 nets with partial parasitics (open)``,
the five nets above; on the release build's ECO and electrical stages it reads none.

Undersized buffers of the ECO's design repair
---------------------------------------------

After the third sign-off's ECO the worst setup path ran from ``u_correlator.timing_parity`` to
``u_arithmetic.u_multiplier.a[15]`` at -0.719 ns; before the ECO the same endpoint met with +0.009 ns.
The path's new cells, ``fanout9470`` and ``wire9471``, did not exist in route.odb: the ECO's design
repair had inserted them as sg13g2_buf_1, and after the route ``wire9471`` drove 0.167 pF at 1.06 ns of
slew.
The resizer times the nets that it creates with no parasitics (EST-0027, "no estimated parasitics.
Using wire load models"), so it sizes their buffers for pin loads alone.
The ECO now gives each buffer of its design repair at least the drive of sg13g2_buf_4 (36 buffers on
this layout).

Clock pin slew
--------------

The command read 386 ps against 150 ps at the typical corner on a capture register's clock pin.
The clock tree stage leaves a few leaf buffers far from their sinks: ``clkbuf_3_5_0_u_core/clk_adc_regs``
(sg13g2_buf_16 at 1091, 707 um) drives two capture registers at 1221, 382 um and a buffer at 972,
1119 um, and the descrambler's fill clock leaf nets reach registers 250 to 300 um from their buffers.
The ECO now puts a sg13g2_buf_8 beside the sinks whose clock slew is over 0.18 ns at the slow corner (the
flow's slow extraction read 0.466 ns where the command read 0.386 ns at the typical corner on the same,
unchanged net): on the routed database, 3 buffers for 12 pins.
The cause stays in the clock tree stage; these buffers mend its result.

Slew misses left by the ECO
---------------------------

With the fixes above, the ECO on the routed database (trial at 6 threads, then the release build at 8
threads, whose router reported the same violation count after every iteration) left no setup or hold
miss and 33 slew and capacitance misses (flow figures, every mode and corner):

- antenna diodes, inserted by the ECO's rounds after its repair, loading nets that were near their limit
  (sg13g2 pins at 2.66 ns against 2.51 ns);
- long wires into SRAM data pins, where the driver's slew is within its limit and the wire's resistance
  takes the pin over the macro's 0.6 ns (``bank_write_data[71]``: 0.58 ns at its sg13g2_o21ai_1, 0.77 ns
  at ``gen_bank[1].u_bank.u_macro/A_DIN[7]``), which no sizing of the driver mends.

A second, scripted ECO round, the electrical stage (flow/eco_electrical.tcl), runs on the ECO's routed
and extracted layout: the design repair on the extracted wires, then a sg13g2_buf_4 beside each load pin
over its slew limit whose driver is within its own, hold and setup repair in every mode, legalizing of
the new cells only, and the route of the changed nets with the trunk feeds routed anew.

A rule for drivers that stay over their limit (a sg13g2_buf_8 beside the driver for all its loads) was
tried in the same round and first left out: the extraction keeps the long wire on the driver's net until
the route, so the hold repair timed the wrong net, and the route read -0.020 ns of hold at the fast corner
into a tap bank address pin.

Driver buffers with last rounds on the new extraction
-----------------------------------------------------

The electrical stage of release 1.0 left 6 slew misses and 1 capacitance miss at the slow corner, all on
nets whose driver is itself over its limit (the worst, ``u_core/u_eq/_6127_``, a sg13g2_nand3_1, which has
no larger size, at 2.598 ns against 2.507 ns, and ``wire4467/A`` on the same net at 2.601 ns).
The cause of the hold miss that the driver rule brought is the stale extraction, not the rule, so the
stage now keeps the rule and adds a last round (flow/eco_last_round.tcl) that reads the extraction of
the stage's own routed result: every mode and corner is timed on it, a load pin over its slew limit whose
driver is within its own gets a buffer beside it, hold is repaired with a 0.05 ns margin, and the new
cells are legalized and routed as in the stage.
The stage runs the last round twice, since a round's own route can leave a new miss; a round with no hold
and no slew miss leaves the layout and its extraction as they are.
The procedures that the electrical stage and its last rounds share are in flow/eco_common.tcl.

Trial on the release build's ECO database (runs/release_1.0.rst), at 6 threads, with the stage's scripts
run by hand in the order that the stage runs them, first with a round that repaired hold only, then with
the last round as committed on that result:

- electrical stage: design repair (4 buffers), 17 load pin buffers, 4 driver buffers, 24 hold buffers;
  49 cells and 97 nets changed, one antenna round; after the route, setup +0.008 ns, hold -0.010 ns
  (func, fast, one endpoint) and one slew miss, ``u_core/u_ds/u_buffer_0.u_macro/A_REN`` at 0.61 ns
  against the macro's 0.60 ns;
- hold round: 1 hold buffer; hold +0.093 ns, the slew miss stays;
- last round with the load pin rule: 1 buffer beside ``A_REN``; no setup, hold, slew, capacitance or
  fanout miss, no partial parasitics, setup +0.008 ns, hold +0.093 ns.

The sign-off command on that trial's final database (``signoff run --only electrical,slack``) passed
every slew, capacitance and fanout item in every mode and corner (the one failed item was the pending
row of the 7 misses, now stale) and slack with ``setup_slack_ns`` 0.008408 and ``hold_slack_ns``
0.092606.
The electrical pending row was then removed.

In the release 1.1 build (runs/release_1.1.rst), which ran the stage as committed, the first last round
met the same hold miss and slew miss together (1 load pin buffer, 1 hold buffer), and the second found no
miss and kept the layout; the flow and the sign-off command then read no slew, capacitance or fanout miss.

Figures
-------

Flow figures, timed as the sign-off times them (extraction per corner, one scene per mode and corner).

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, slow (ns)
     - Hold WNS (ns)
     - Slew and capacitance misses
     - Partial parasitics
     - Router violations, antennas
   * - routed (before any ECO)
     - -0.518
     - -0.806 (shift, slow)
     - 30
     - 0
     - 0, 31
   * - third sign-off's ECO
     - -0.719
     - -0.198 (func, fast)
     - 35
     - 5
     - 0, 0
   * - ECO with the fixes above (trial and release build)
     - +0.012
     - +0.082 (func, fast)
     - 33
     - 0
     - 0, 0 after two rounds
   * - electrical stage, with the load pin rule
     - +0.009
     - +0.100 (func, fast)
     - 7
     - 0
     - 0, 0
   * - electrical stage, with the driver rule as well (first left out)
     - +0.008
     - -0.020 (func, fast)
     - 2
     - 0
     - 0, 0
   * - electrical stage with the driver rule, after its route (trial)
     - +0.008
     - -0.010 (func, fast)
     - 1
     - 0
     - 0, 0 after one round
   * - the same, after the hold round and the last round (trial)
     - +0.008
     - +0.093 (func, fast)
     - 0
     - 0
     - 0, 0

The ECO took about 75 minutes at 6 threads and the electrical stage about 22.
