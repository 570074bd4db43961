Design review
=============

The plan was reviewed before design work by reading it against the requirements in three passes:
ordinary operation, limits and mode changes, and budgets.
A second reading of the plan added five cases, DR-14 to DR-18, and writing the specification added three
more, DR-19 to DR-21.
Each row gives the failing case, its severity, the change made and the test or run that covers it.
Bench runs are named by their plusargs (``test=...``), and the scripts are listed in the project README.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The code timing loop summed both antennas before correlating. With antenna B in antiphase the early
       and late sums hold noise only, the loop gain is zero, and a 10 ppm clock offset walks the timing
       out of the equalizer span in under a second.
     - serious
     - Early and late correlations for each antenna, error ``|E_A|^2 + |E_B|^2 - |L_A|^2 - |L_B|^2``.
     - ``test=antiphase``
   * - DR-2
     - An SPI write raced ``spi_cs_n``. At 20 MHz the master may raise it 25 ns after the last edge while the
       core needs up to about 33 ns to take the write, the frame reset cleared address and data first, and
       a reset toggle looked like a second write of 0 to address 0.
     - serious
     - Hold register for address and data, request and acknowledge toggles compared by level, and the
       toggles and the spi_sclk synchronizer cleared by the chip reset only.
     - ``test=spi``
   * - DR-3
     - The chip reset reached the SPI domain through a synchronizer on spi_sclk, which only runs in a
       frame, so the first frame after every reset lost two bits.
     - serious
     - Bit counter and shift register cleared asynchronously while ``spi_cs_n`` is high or the chip reset is
       asserted. A frame in progress when the chip reset ends is ignored.
     - ``test=resets``, recovery in sign-off timing
   * - DR-4
     - The despreading word was one bit short. A 16-bit chip times the code needs 17 bits, and with 8
       transform stages 25 against 24, so a half-scale pilot wrapped and the carrier loop saw 180 degrees.
     - minor
     - Descrambled chips halved back to 16 bits before the transform.
     - ``test=pilot``
   * - DR-5
     - The 512-word input chip buffer could not hold two blocks for the far taps.
     - minor
     - Ring buffer. Each update trains on one block and the ``TAPS/2 - 1`` chips before it.
     - ``test=workload`` against the model, pilot loops unit bench
   * - DR-6
     - FIFO pointers were reset on one side. A datapath reset made the reader see stale entries, an ADC reset
       replayed two samples, and a stopped adc_clk never reset the write side.
     - serious
     - Only the chip reset clears both pointers, together. The datapath reset sets the read pointer to the
       synchronized write pointer, and the ADC reset stops writes.
     - ``test=resets``, ``test=reset_min``
   * - DR-7
     - Falling-edge ADC capture flops in location-stitched chains lost a bit wherever a falling flop sat
       between two rising ones.
     - serious
     - Capture flops are rising-edge flops on the inverted adc_clk, with the inversion ahead of the test mux.
     - scan shift simulation on the final netlist
   * - DR-8
     - A scan pattern could switch A_BIST_EN while A_MEN or A_BIST_MEN was high.
     - minor
     - The wrappers hold A_MEN, A_BIST_MEN and A_BIST_EN low while ``test_mode`` is 1.
     - ``test=shift``
   * - DR-9
     - Sixteen 12 x 16 multipliers without Booth encoding made the chip about 39,000 cells.
     - serious
     - Booth-encoded 10 x 12 multipliers, 10-bit samples, coefficients stored at 16 bits and used at 12.
     - first synthesis, cells by unit in runs/
   * - DR-10
     - A delay-cell shift stagger broke the insertion and skew limits.
     - serious
     - Stagger by clock edge on the static ``test_mode`` pin, no delay cells.
     - clock insertion and skew script in every mode and corner
   * - DR-11
     - Scan flops' unconditional hold arcs made every crossing to a later group a hold path, about 10 to 18%
       of cell area in hold buffers.
     - serious
     - Edge stagger makes functional crossings half-cycle paths. SRAM input hold budgeted at two cells a pin.
     - hold buffer area script on the final netlist
   * - DR-12
     - clk_adc passed a test mux at the northwest corner and came back, 3.8 to 4.4 ns of insertion.
     - serious
     - clk_adc test mux beside the capture flops, clk_spi mux beside the SPI logic.
     - clock insertion and skew script
   * - DR-13
     - The power estimate of 40 mW was low.
     - minor
     - 70 mW functional and 10 to 15 mW in shift, and the grid sized from these.
     - sign-off power and IR drop on both workloads
   * - DR-14
     - The tap update had nowhere to keep 96 complex correlations until the pilot error was known, about
       150 chips after the block's end.
     - serious
     - The pass starts at the block's end, oldest taps first, and keeps each result in that tap's shadow
       word. The write-back reads it there.
     - ``test=workload`` against the model, pilot loops unit bench
   * - DR-15
     - Two FIFO write pointers with their own synchronizers could be seen one core cycle apart, so a datapath
       reset ending in that cycle left the antennas a sample apart.
     - serious
     - One write pointer, one read pointer and one synchronizer in each direction for both antennas.
     - ``test=resets``, front end unit bench
   * - DR-16
     - Rounding the 24-bit symbol to 8 bits without dividing by the spreading factor left SF 4 symbols at
       plus or minus 2.
     - serious
     - Each symbol is shifted by ``log2 SF`` plus SYM_SHIFT, rounded and clipped to plus or minus 127.
     - ``test=sf_all``
   * - DR-17
     - The scrambling code's start phase was tied to no received sample, so an outside receiver could be
       6 chips or more off.
     - serious
     - Label 0 is the first chip after the datapath reset, the start state is computed before, and
       CHIP_SLIP corrects the rest in whole chips.
     - ``test=fifo``, which runs the slip case, and the front end unit bench
   * - DR-18
     - A tap written over SPI during an update landed in the active half and was lost at the swap.
     - serious
     - Tap writes are rejected while UPDATE_ENABLE or UPDATE_BUSY is 1, with STATUS.TAP_REJECT.
     - ``test=spi``
   * - DR-19
     - At 60 taps the pass needs 7,680 reads a buffer but only about 7,100 cycles remain before the ring
       overwrites its oldest word.
     - serious
     - ``TAPS`` is held to 54.
     - pilot loops unit bench deadline check
   * - DR-20
     - Loop corrections and the bank swap applied at the next free cycle would land on a chip that depends on
       the lanes' load, so no model could match the RTL bit for bit.
     - minor
     - Corrections and swaps act at label points, two blocks after the block they come from.
     - ``test=workload`` against the model
   * - DR-21
     - After a FIFO backlog the front end could deliver chips faster than the lanes finish them.
     - minor
     - Samples leave the front end at least 14 cycles apart.
     - ``test=fifo``

Clock tree plan
---------------

The group trees were planned again after the second and third sign-off missed the insertion and skew
limits at the slow corner.
A first reading of the new plan gave CK-1 to CK-6, and a reading of the specification with the plan
against the requirements, working through the latest falling sink in shift, a gated group beside a
macro, clk_adc in both mode sets, the rule nets between the straps and hold at group crossings, gave
CK-7 to CK-16.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CK-1
     - The clock tree stage and global route read only the flow constraints, which hold ``test_mode`` at 0.
       The by-part report there paired the falling pad edge (1.078 ns) with the rising branch, so a falling
       group read about 0.7 ns early, and the clk_adc and clk_spi sinks that join G0 and G3 in the test
       modes were in no row.
     - serious
     - Both stages are also timed in func and shift, the by-part report follows the adc and spi muxes and
       gives skew per edge set, and the clock check runs as pass or fail on the global-route database
       with the corner extraction values.
     - clock trials record, by-part tables at global route in func and shift
   * - CK-2
     - A clock gate hung at a cluster's depth adds its own 0.26 to 0.33 ns, so every gated sink lands about
       0.3 ns behind its neighbours. Delay line B in G1 has 680 registers behind one gate.
     - serious
     - A gate counts as two stages and joins its group at the height of its subtree, each gate drives one
       buffer beside it, and gates are copied so that no copy has more than 64 registers or spans a macro.
     - gated against ungated arrival report of the clock tree stage, check_clocks on the release build
   * - CK-3
     - Upper tree nets on the trunk rule overran the routing room between the TopMetal1 straps at the core
       centre, where all trees start.
     - serious
     - Only the trunk nets take the rule, strips are entered from their west ends, and the clock tree
       stage counts rule nets per strap gap.
     - trunk report of the clock tree stage, global-route overflow of each attempt
   * - CK-4
     - The specification added no delay cell to any branch, while clk_adc's balance into G0 sits in G0's
       feed to the adc mux.
     - minor
     - That delay is made of buffers and wire, and the specification says that no delay cell is used.
     - check_clocks for clk_adc in func and shift
   * - CK-5
     - The fitted wire values are for minimum width, and the trunk rule roughly halves resistance, so the
       estimate of rule nets is off.
     - minor
     - The rule's own values were measured on the extraction, and only the trunk takes the rule.
     - clock stage delay measurement
   * - CK-6
     - A gate copy across a macro from its enable's driver moves the crossing onto the enable net.
     - minor
     - Copies are cut by region, so a copy stands in the region of its registers, and its enable net is
       repaired as data.
     - setup and gating checks of the release build
   * - CK-7
     - The plan named no driver for the trunk, so a wrapper mux seemed to drive 1.5 mm of wide wire.
     - minor
     - The specification now names the sg13g2_buf_16 beside each wrapper mux and at each trunk end.
     - by-part report (wrapper and trunk columns)
   * - CK-8
     - With the old budget the falling groups in shift kept 0.12 ns, and the plan did not say whether the
       5% derate applies to insertion.
     - serious
     - Insertion is the late arrival without the derate, measured from the port, and the new trees take
       about 1 ns less than the 1.5 ns budget at the clock tree stage.
     - check_clocks on the release build
   * - CK-9
     - The core centre lies on the west edge of tap bank 2, so the trunk ends could not stand there.
     - minor
     - The trunk ends stand in a row west of the bank.
     - placement check of the clock tree stage
   * - CK-10
     - A lockup latch opens on the same pad edge on which the falling-group flop after it captures, so the
       latch to flop path is a same-edge path with no half-cycle margin.
     - minor
     - None in the plan. The path is timed and repaired for hold like any other path in shift and capture.
     - hold in shift and capture at both corners in the sign-off
   * - CK-11
     - Chains stitched by location also cross between G0 and G2 and between G1 and G3, on one edge, and get
       no lockup latch.
     - minor
     - A lockup latch at every same-edge crossing between clock trees, clocked by the launching tree, with
       clk_adc and clk_spi told apart from G0 and G3 (LS-4). Traced that way, the release 1.2 chains held
       89 same-edge crossings without a latch, 88 of them into or out of clk_adc and clk_spi.
     - lockup latch run, chain description and scan shift simulation on the placed database, and the
       scan shift simulation on the release 1.3 and release 1.4 final netlists (6 latches, every chain 889
       cycles)
   * - CK-12
     - A gate copy in a strip is taller than the strip's own tree and joins above the strip top, so its
       feed does not enter through the strip's west end.
     - minor
     - Items of one strip are clustered only with each other at every level, so a gate copy joins its
       strip's subtree below the strip's top buffer, with a buffer of one load where the heights differ.
     - clock tree stage log and global-route overflow of each attempt
   * - CK-13
     - The number of rule nets per strap gap was unbounded.
     - minor
     - Only the four trunk nets take the rule, and the trunk report counts them per gap.
     - trunk report of the clock tree stage
   * - CK-14
     - The test section said that no delay cell is added to any branch, while balance adds buffers.
     - minor
     - The text now says that no sg13g2_dlygate is used and that balance is by buffers and wire.
     - specification text
   * - CK-15
     - The exception that leaves crossings between clk_core, clk_adc and clk_spi without a hold check did
       not say that it holds only in func and bist.
     - minor
     - The specification now limits it to func and bist. The shift and capture constraints have no such
       exception.
     - hold in shift and capture in the sign-off
   * - CK-16
     - The free height of the east stack and its row heights were those of the estimated outline.
     - minor
     - The specification gives them at the frozen outline.
     - floorplan check

Release 1.3 plan
----------------

The plan for release 1.3 was written from the release 1.2 build.
It was read against the requirements, the clock and test sections of the specification, the clock trials
record, the scan stitching script and the kit's pad and clock gate Liberty (LS-1 to LS-6).
The changed clock and test sections were then worked through case by case against the requirements and
the kit's Liberty: the latest falling-group sink in shift, an adc sink in func and in shift, the nets in
each TopMetal1 strap gap, chain crossings from G0 to G2, from G1 to G3 and from G0 into the adc tree in
shift and capture at both corners, and capture with ``scan_en`` low through a lockup latch (LS-7 to
LS-10).
The other cases passed: the same-edge crossings keep about 20 ns of hold in shift at both corners, every
chain shifts as many cycles as it has flops, no functional path passes a lockup latch, and an adc sink is
balanced against the other clk_adc sinks in func and against G0 in the test modes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - LS-1
     - A latch at a falling to rising crossing, open while the falling group's clock is low, closes at the
       falling edge of ``clk`` as the falling flop launches, so the rising flop after it takes the previous
       bit at the next rising edge. Three chains would shift 890 cycles for 889 flops, and timing would not
       show it.
     - serious
     - Latches only at same-edge and rising to falling crossings, transparent while the launching clock is
       low. A falling to rising crossing is a half-cycle path in the shift direction with 20 ns of hold
       margin and takes none. The specification gives the rule for each kind of crossing.
     - scan shift simulation, shift cycles of every chain against the chain description, whose self-test
       adds such a latch and must fail by one cycle
   * - LS-2
     - A clock-path transition limit near the 150 ps aim for clock pins fails on pins that no tree can
       change. The falling output of sg13g2_IOPadIn is at least 0.208 ns at the slow corner, even at the
       lightest load of its table, and about 0.23 ns into the group clock wrapper, and an sg13g2_slgcp_1
       gives 0.16 to 0.26 ns into 23 to 39 fF.
     - serious
     - The limit is 0.30 ns, derived from the kit's Liberty at the slow corner to lie above the clock
       pads and a clock gate at its largest load, and the same derivation holds a clock gate to 37 fF.
       Every mode's constraints carry it. The timer's slew check does not apply a clock-path limit to a
       propagated clock, so the clock check measures it at every pin of the clock network.
     - check_clocks transition section by mode and corner on the release build (clock-path transition
       limit record)
   * - LS-3
     - The aim of 3.40 ns at global route assumed that routing and the ECO add 0.06 ns. From the global
       route of release 1.2 to its routed layout insertion fell by 0.08 to 0.11 ns and only skew grew, by
       up to 0.073 ns (clk_adc in func), so a tree at 3.43 ns at global route would have been barred from
       routing.
     - serious
     - The trees are held at global route to 3.45 ns of insertion and 0.50 ns of skew, the skew aim keeping
       room for the growth.
     - by-part clock reports at global route in the clock trials record, and check_clocks on the release
       build
   * - LS-4
     - No chain crossed from G1 to G3, and the scan script traced the adc and spi flops back to G0 and G3,
       so it could not see the crossings into the clk_adc and clk_spi trees.
     - minor
     - The scan script stops the trace at the adc and spi muxes, walks the flops of each tree as one run
       and places latches by tree.
     - lockup latch run, latch count by kind of crossing in the chain description
   * - LS-5
     - The plan said that the flop after a same-edge latch takes the bit half a cycle later. It takes it on
       the same edge, and the latch only delays the change that reaches it.
     - minor
     - Wording corrected.
     - specification, Lockup latches
   * - LS-6
     - Taking the upper tree levels onto the trunk rule reopens CK-3 and CK-13, while TopMetal1 at default
       width has about the same resistance in this extraction and fits more nets in a strap gap.
     - minor
     - The upper levels run on Metal5 and TopMetal1 at default width, the trunk alone keeps the rule, and
       the global route stage counts the clock nets in each strap gap by width.
     - global route congestion and strap gap reports of each attempt in the clock trials record
   * - LS-7
     - The test protocol changed ``scan_en`` 5 to 15 ns after the rising edge of ``clk``. A chain A (G0),
       latch, B (G1), C (G0) loaded over rising and falling edges R1 F1 R2 F2 R3 holds A and C loaded after
       R3, while B takes its last bit at F3. With ``scan_en`` low from R3 + 10 ns, F3 is a capture edge, so
       B captures from a state without its loaded bit, and at the first falling unload edge F4 B takes the
       latch's bit (A's load) before its capture has shifted out. Every falling-group flop is affected,
       and the scan shift simulation, which holds ``scan_en`` high, cannot show it.
     - serious
     - ``scan_en`` changes 25 to 35 ns after the rising edge, after the falling edge, so a load ends at the
       falling edge and capture holds a rising then a falling edge (specification, Test, and the
       integration notes).
     - shift-capture-unload case of the scan simulation on the attempt 17 placement and on the release 1.3
       final netlist, with the old timing as its failing case (scan capture record)
   * - LS-8
     - The insertion budget took the falling delay of the ``clk`` pad as 0.68 ns, its Liberty value at
       the table's first input transition, and found 3.38 ns for G1 and G3 in shift. At the 0.53 ns input
       transition of the constraints' board driver the pad takes 0.84 ns, so the budget gives 3.54 ns,
       over the 3.5 ns limit.
     - serious
     - The budget uses 0.84 ns, and G1 and G3 end their trees 0.15 to 0.25 ns ahead of G0 and G2. Where G1
       or G3 is the latest group, G0 and G2 are brought up to 0.15 ns past it, so the lead never depends
       on the rising groups being the slower ones.
     - by-part clock reports at global route in the clock trials record, and check_clocks on the release
       build
   * - LS-9
     - The balance between groups counts its buffers down to whole steps of about 0.1 ns, so a lead of
       0.25 ns ends at 0.25 to 0.35 ns. A latest group at 2.85 ns and G1 at 2.41 ns with 0.2 ns of skew
       inside G1 gives 0.54 ns of func skew at global route and about 0.61 ns after the growth of LS-3.
       Attempt 16 of the clock trials reached 0.556 ns.
     - minor
     - A lead of 0.15 ns, which ends at 0.15 to 0.25 ns.
     - func skew at global route in the clock trials record
   * - LS-10
     - The plan said a TopMetal1 strap gap holds nine default-width nets. The TopMetal1 tracks lie 2.28 um
       apart, and a wire of 1.64 um with 1.64 um of spacing takes two of them, so a gap of 12 or 13 tracks
       holds six or seven.
     - minor
     - The specification gives six or seven, and the gap report counts each gap against the tracks in it.
     - strap gap report of the global route stage
   * - LS-11
     - Found on the release 1.3 build: a balance buffer stood at the cell of the load that it delays, so the
       whole wire to a far load stayed on the net above it. G3's top net runs 1,000 um from its trunk end
       to such a load, and G2's trunk end drives six balance buffers up to 816 um away, so four of their
       inputs had 0.308 to 0.385 ns of transition at the slow corner against the 0.30 ns limit.
     - serious
     - The first buffer ahead of a load 400 um or more from its net's driver stands halfway between them
       and drives the far half of the wire (specification, clock section).
     - attempt 19 at global route in the clock trials record (worst balance buffer input 0.244 ns), and
       the check_clocks step of the release 1.4 build (worst tree pin 0.245 ns, no pin over the limit)
   * - LS-12
     - Found on the release 1.3 and 1.4 builds: the global route counted every TopMetal1 track, while a
       wire of the minimum 1.64 um width with its 1.64 um spacing takes two of the 2.28 um tracks. It put
       twice the nets that fit into the strap gaps where the pilot loop's nets cross tap bank 0, and the
       detailed router shorted them to the bank's Metal4 supply pins: 53 and 30 iterations to a clean
       route, and 57 and 14 shorts left by the ECO, cleared only by the electrical stage's route.
     - serious
     - The global route gives TopMetal1 half its tracks, less 10%.
     - attempt 20 in the clock trials record (clean in 13 iterations on the release 1.4 placement); not
       yet through a release run

Release 1.5 plan
----------------

The plan to recover functional power on the released design was written from release 1.4.
A first reading checked it against the requirements, the release 1.4 record, the clock and power sections
of the specification, the sign-off configuration and the sign-off command's description of its power
check (PR-1 to PR-4).
The clock gating change that the power breakdown then called for was read before it was built, with the
specification's changed sections and the gate plan, by working through a newly gated register at and
after each reset, shift and capture with ``scan_en``, the enable path at the slow corner and the balance
of a group whose gated share grows (GC-1 to GC-4). GC-5 was found when the change was first simulated.
The other cases passed: every enable covers every load of its registers in the RTL, including the clears
inside resets, each register keeps its asynchronous reset, the gates follow their enables in capture
and are held open in shift, the read registers of the SRAM wrappers have a known clock from the second
cycle of the chip reset, and a gate copy of 9 to 64 registers joins its group's tree at the height of
its subtree.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PR-1
     - The power check had no window, so it averaged the whole workload run, of which about 316 of
       1,170 us is SPI register set-up with the datapath in reset and the clock running. A saving at the
       functional peak showed at about 73% of its size, a gate that closes only in that reset lowered the
       figure with no saving in operation, and the functional IR drop was judged below the peak that the
       requirements name.
     - serious
     - The power window is the data phase, from 383,113 to 1,169,490 ns of the workload run, and every
       figure and goal of the work is taken in it.
     - the power and ir checks with the window on release 1.4 and trial 0 (power recovery record) and on release 1.5 (release 1.5 record)
   * - PR-2
     - The power check weights an SRAM's energy states by the separate duty of each enable pin. After the
       workload's tap writes the tap port's write request stays high, so a change that drove the write
       enable only with the chip enable would move the figure by about 4.4 mW for about 0.7 mW of real
       saving. No tap bank or input buffer read is unused, so unused reads had nothing to save.
     - serious
     - The goal is core power, the total less macro and pad power. No macro pin is changed, and the
       specification's SRAM estimate is corrected to 32 taps and the read energy.
     - core power goal in the sign-off configuration; SRAM section of the power recovery record
   * - PR-3
     - The power check needs detailed routes and the final netlist, and a placed design has no clock
       tree, so trials judged at placement would mix the method's error with the change's effect.
     - serious
     - One trial estimate, written down once, judged as a difference from trial 0 on the same estimate,
       with clock changes judged at global route, and kept changes confirmed on a routed build with the
       power check.
     - trial table of the power recovery record
   * - PR-4
     - Every trial is built from a main that includes the TopMetal1 capacity change made after release
       1.4, while savings were to be counted from release 1.4, so any shift that the change makes would be
       credited to the first change tried.
     - minor
     - The main branch as it stood was built first as trial 0, and savings are counted from it.
     - trial 0 in the power recovery record
   * - GC-1
     - The draft specification text described all 24 proposed gates, while five of them (the correlation
       pass, the symbol port packet, the transform sequence, the formatter counters and the tap port) are
       left out, and it said that every group that loads under a condition is gated.
     - minor
     - The specification names the gated groups as built and those that stay ungated.
     - specification, clock structure section
   * - GC-2
     - The unit benches of the register file and the memory BIST compile neither the clock gate wrapper nor
       the cell models, and connect no ``scan_en``, so the gates in ``rf_top``, ``mbist_top`` and the SRAM
       wrappers stop their builds (MODMISSING).
     - minor
     - Both benches compile the wrapper and the cell models and tie ``scan_en`` low.
     - ``make unit-tests``
   * - GC-3
     - A gate stands four stage equivalents above the leaf pins (the gate's two and the buf_16 beside it
       above a leaf), not two, so it leads the flops that launch its enable by about 0.55 ns rather than
       0.4 ns. The enable budget is then 6.3 to 6.8 ns at the slow corner.
     - minor
     - The specification gives the lead as about 0.55 ns. The longest enables (about 10 levels and up to
       2 mm of wire) still fit.
     - clock gating checks of the sign-off timing at the slow corner
   * - GC-4
     - The term ``!datapath_running`` in the enable of the register file's access gate covers only the
       clear of PERF_BUSY_HI in a datapath reset. No bench run reads PERF_BUSY_HI alone after a datapath
       reset, and the count never reaches 2^16 in a run, so a mutant that drops the term survives.
     - minor
     - None in the RTL: the term is the only thing that clears PERF_BUSY_HI in a datapath reset, so it
       stays, and the testbench is locked. The mutant draw on the changed RTL did not draw it.
     - mutants of ``signoff run --only lock,design,bench,coverage,mutants`` on the changed RTL (90% and
       80%, as release 1.4)
   * - GC-5
     - Found when the change was first simulated: the testbench holds ``rst_n`` low from time zero, so an
       asynchronous reset has no falling edge and a register takes its reset value only at a clock edge
       during the reset. Behind a gate that stays closed in reset, the register file's control fields
       (CTRL.DP_RESET is 1 and the pilot target 0x3e8 after reset) and the front end's label (0xffff) kept
       their start values, and the workload run failed 5,621 checks.
     - serious
     - The enables of the register file's control gate and of the front end's decision gate also hold the
       gate open while the datapath is not running (specification, clock structure section). The
       registers still load only under their own conditions.
     - the locked testbench on the changed RTL (17 of 17), and a trace of every gated register group on
       the old and new RTL, identical in all 12 runs; on the netlists, the gatesim check of release 1.5 (24 of 24)

Release 1.6 and revision B plan
-------------------------------

The plan to put spare cells into the base layers (release 1.6) and to make revision B, the REVISION and
DROP_COUNT registers, as a metal-only ECO on them (its release is not built) was read twice before the
pool was built.
A first reading checked it against the requirements, the release 1.5 record, the specification, the
register file and front end RTL, the flow's clock tree and ECO scripts and the sign-off command's
description of its frozen, equivalence and ECO notes (EC-1 to EC-5).
A second reading took the requirements, the specification's spare and revision B sections and the
plan with the first findings fixed, and worked through an ECO flop's clock and reset in every mode, the
tied spares in the equivalence and structure checks, the count at the datapath reset and at saturation,
the farthest spare at the slow corner, the frozen table and the digest of the base (EC-6 to EC-11).
The other cases passed: in test modes the datapath reset is ``rst_n``, which the capture bench holds low
before it shifts, and the BIST holds the datapath in reset, so DROP_COUNT starts from 0 in both; the
RTL's gate has SCE on ``scan_en`` and the ECO ties it low, which are equal with ``scan_en`` held at 0; the
structure check judges constant outputs and unread inputs only at ports, so open spare outputs pass;
the path from ``fifo_overflow`` (G0) to a G3 gate enable has a half cycle of 20 ns in the test modes and
7.4 ns of slack in func; a drop on the edge that releases the reset is not counted and the next one is;
the count holds at 255; a read in the cycle of a drop returns the old count; ``fifo_overflow`` has two
loads and the nets of the datapath reset tree within 203 um of the register file clusters can take the
new reset pins.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EC-1
     - Each spare gate's output was to drive its cluster's flops directly while the tree balanced the
       gate's clock pin as a leaf. An ``sg13g2_slgcp_1`` into four flop clock pins and 10 fF takes
       0.245 ns at the slow corner, so a gate on a sink later than 2.48 ns (release 1.5 func sinks span
       2.128 to 2.670 ns) puts its flops up to 0.79 ns from the earliest sink, over the 0.6 ns skew limit.
       Eight DROP_COUNT flops on one gate (about 34 fF) would see 0.23 ns of clock pin transition, over
       150 ps.
     - serious
     - The tree builds a spare gate as every clock gate, with its buffer after the gate counted in the
       pool, and the spare flops are clock sinks in check_clocks from the first global route trial.
     - check_clocks on the global route trial and on both release builds; the clock pin slew of the
       sign-off on the revision B ECO release
   * - EC-2
     - ``fifo_overflow`` gains the counter as a load, and a net that runs on Metal5 would lose its Metal5
       and Via4 shapes if it were routed again whole on Metal1 to Metal4, so the frozen layers would fail;
       lowering the top layer on a routed database stops at the old guides.
     - serious
     - A changed net keeps every wire it has, held in place, and only its new branch is routed, from a
       point of the net on Metal4 or below; each changed net's layers are listed before binding, and the
       frozen check runs on the trial copy.
     - frozen check of the ECO configuration on the trial and on the revision B ECO release
   * - EC-3
     - The pool had no antenna diode, and base_layers forbids adding one. A ``nand2_1`` input
       (0.2418 um2 of gate) at the ratio of 200 takes about 230 um of minimum-width wire before its
       driver joins; release 1.5's route needed diodes for 30 violations.
     - serious
     - Two ``sg13g2_antennanp`` in every cluster, tied like the other spare inputs, for the ECO to bind.
     - antenna check of the revision B ECO release
   * - EC-4
     - About 1% of the standard-cell area is 9,454 um2 of placed cells or 18,301 um2 of rows, while the
       cell area goal leaves 10,616 um2 over release 1.5 (945,413 um2) and its first build read
       947,445 um2, so the pool and its gate buffers would break the goal.
     - serious
     - The goal stays, and the pool with its ties, diodes and gate buffers takes at most about
       5,000 um2 (4,953 um2 in the specification's table).
     - goals of the release 1.6 run
   * - EC-5
     - make signoff of the revision B ECO release rebuilds the base, and the frozen check compares the ECO with that
       rebuild only. The Makefile's thread count defaulted to 8 while the releases ran at 12, and a
       single stitching swap moved release 1.5's build from global placement on, so a base that is no
       longer release 1.6 would still pass.
     - serious
     - The thread count is pinned in the Makefile at 12; release 1.6's record keeps digests of its DEF
       components and GDS shapes by layer (scripts/base_digest.py), and make signoff compares the rebuilt
       base with them before the ECO and fails on a difference.
     - the digest step of make signoff on the revision B ECO release; ``tests/checks/base_digest_selftest.sh`` (a
       moved cell and a removed Metal5 shape fail)
   * - EC-6
     - The second register file cluster stands where 22 of its 32 nearest sinks are on G2 and 10 on G3,
       so the vote hung its gate on G2. Revision B needs eight flops, both register file clusters, and the
       RTL clocks the counter on G3. While ``test_mode`` is 1, G3 is the inverted clock and G2 is not, so
       four of the bits would differ from the RTL in clock edge, and the carry from bit 3 into bit 4 would
       become a half-cycle crossing in shift and capture.
     - serious
     - A control unit's cluster goes on the group of most of that unit's registers (G3 for the register
       file and the reset synchronizers). The ECO binds a register only to a spare flop on that
       register's group, and the spares report lists each cluster's group.
     - the spares report of the release 1.6 build; the equivalence of the revision B ECO release with ``test_mode``
       free
   * - EC-7
     - The mix did not follow the sizing step: revision B's change mapped onto the spare types takes 45
       gates (15 inverters, 8 ``a21oi``, 8 ``nor2``, 6 ``nand2``, 4 ``xor2``, 3 ``xnor2``, 1 ``o21ai``), and
       the two register file clusters held 30, with 6 inverters and 4 each of ``a21oi``, ``nor2`` and
       ``nand2``. Even with the SPI cluster and the nearest grid cluster the pool was 3 inverters short,
       and no ``a21oi`` or ``nor2`` was left near the register file for the usual fixes.
     - serious
     - The mix is set from the sizing step: 3 flops, 6 inverters, 3 ``nor2`` and 3 ``a21oi`` a cluster,
       so that the two register file clusters and the SPI cluster hold revision B, and the grid cluster
       131 um east of them holds a full mix for the fixes. Ten clusters take 4,953 um2 with their gate
       buffers.
     - ``make spare-sizing``; the spare count by type in the release 1.6 record
   * - EC-8
     - When a spare input moves off its tie, the tie net's routed wire still lands on that pin, and with
       every wire of a changed net held in place the new net shorts to logic 0. The same happens where
       the new terms enter the read value: the existing net that loses the read word's load keeps its
       wire on that pin.
     - serious
     - A net that loses a pin loses its wire back to its last branch point, and each removed segment's
       layers are listed before binding and must be Metal1 to Metal4. Routing, DRC and LVS run on the
       trial copy.
     - DRC and LVS of the revision B ECO release and of its trial copy
   * - EC-9
     - The north-east tile was dropped at 29% cover although it holds 7,886 cells (the kept south-west
       tile 7,019), so a cell at (1901, 1782) was 1,056 um from its nearest cluster. With the flow's own
       wire values (0.44 ohm/um, 0.180 fF/um and 1.12 times that at the slow corner) an ``a21oi_1`` reaches
       the 2.507 ns Liberty limit at about 957 um, and the reach was computed with the platform's lower
       capacitance, which hid the case.
     - serious
     - The reach is taken with the flow's wire values, every tile covered by 25% or more keeps a cluster,
       and the specification states the reach and the worst distance.
     - ``make spare-reach``; the spares report of the release 1.6 build
   * - EC-10
     - The ECO's masks were never compared with release 1.6: the frozen check reads the DEF's wires and
       fill, the metal, Activ and GatPoly fill is written into the GDS only, and the digest step runs only
       on the rebuilt base. Its records also hold cell and via names, so a renamed via cell would read as
       a changed mask.
     - serious
     - make signoff compares the ECO's final GDS with release 1.6 by layer as a flattened XOR: every
       layer but Metal1 to Metal4, Via1 to Via3 and their fill must be unchanged. The record lists the
       masks that changed. The base digest stays as it is, since a rebuilt base must equal the release
       exactly, names too.
     - the mask comparison step of make signoff on the revision B ECO release
   * - EC-11
     - The nets_rerouted figure counts every net whose shapes differ, tie nets that lose pins (about one
       for every 8 moved inputs) and nets that lose a load among them, so a goal set from the patch's
       count of changed nets alone would fail.
     - minor
     - The goal is counted from the binding list: new nets, nets that gain a branch and nets that lose a
       pin.
     - the nets_rerouted goal of the ECO configuration on the revision B ECO release
