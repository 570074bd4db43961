Mutants
=======

The first mutant run (``signoff run --only mutants``) caught 23 of 30 in the draw over all modules,
against 26 needed, and passed the control draw.
Three checks were added to the bench: BIST_DONE is read from the start of the BIST and held to the
March C- order and duration, a ``low_cursor`` case puts the early tap in the last pair of the correlation
pass with other update shifts, and a ``long_slip`` case makes the formatter's writes meet the port's reads.
The run then caught 26 of 30 (86.7%) and 16 of 20 in control logic (80%), with coverage at 94.7% of lines
and 91.9% of branches.
Its survivors in the draw over all modules were 10, 22, 23 and 30.

Update timing, test mode and the long_slip sweep
------------------------------------------------

Mutant 22 (``pl_update_engine.sv``, engine 0 leaves WAIT_DATA for COMPUTE without waiting for its active
word) was put down to an update that ends about 32 cycles sooner.
A run of the workload case with a probe bound into the update control, in a build outside the repository,
shows otherwise: both engines finish in the same cycle as without the mutant, and the only change is that
UPDATE_BUSY rises one cycle earlier, 23 cycles after BLOCK_COUNT counts the block instead of 24 (on the RTL before the pilot arithmetic's register stage).
The arithmetic reads the active word's coefficient and gradient several stages after it starts, so the
early start costs nothing.
UPDATE_BUSY falls two cycles after the swap, and the swap waits for the chip label, so no fall time shows
the length of an update.
The interface now gives both edges in cycles (Hassaleh-DEMOD interface, Update status), and the pilot run
times them.
With the sample pairs locked to 16 core cycles every block repeats the last to the cycle, so the bench finds
the cycle in which BLOCK_COUNT changes by halving a 300-cycle window over nine blocks, and then reads STATUS
on either side of each edge in later blocks, every frame started at the same phase of ``clk``.
The figures are the constants UPDATE_BUSY_RISE_CYCLES and UPDATE_BUSY_FALL_CYCLES (4,079) in
``tb/bench_tests.svh``.
The register stage in the update arithmetic moved the rise from 24 to 25 cycles and left the fall; the
bench passes with 25 (``signoff run --only bench``), and the mutant figures above were taken before that
stage and are run again by ``make ci``.

Mutant 30 (``sram_512x16.sv``, the symbol buffer's A_MEN not held low in test mode) has no port that
shows it.
The integration notes allow ``test_mode`` to change only while ``rst_n`` is low, that reset clears the
formatter, and the port reads only words that the formatter has written since it, so no word read or
written in test mode is ever sent.
While ``test_mode`` is 1, ``sym_data`` carries the scan chain ends, which are ties in the RTL.
The specification now states what test mode does to every macro's enables and read register (Hassaleh-DEMOD
specification, Memories).
Only the scan chains of the netlist would show the access, and the mutant check runs on the RTL.
Note that the ``shift`` run raises ``test_mode`` while ``rst_n`` is high, which the integration notes do not
allow, and that run was left as it is.

Mutants 10 and 23 were checked again against the RTL.
Mutant 10 only toggles ``avg_shift[2]`` while the control waits for the pilot, and the shift is loaded from
UPDATE_CTRL on leaving that state, before any tap's gradient uses it.
A job still in the arithmetic after a dropped update can read the toggled bit, but it loads only the
engine's coefficient and gradient registers, which the next update overwrites when its active word arrives.
Mutant 23 toggles bit 11 of tap bank 3's read register in every cycle without a read.
Bit 11 lies in the gradient's Q field, which the lanes never use, and the update engine, the tap port and
the BIST compare each take the register only in the cycle after it is loaded (grant plus two, or read plus
two).

The ``long_slip`` catch of mutant 29 (``of_top.sv``, ``read_waiting`` inverted) rested on one alignment.
In that case the port's reads meet block 3's write bursts only in packet 2, and with the same probe a
mutated read goes wrong only when the colliding read meets a burst in one phase against the 4-cycle grid
of ``sym_clk``.
Starting the samples one cycle later lost the catch.
The overflow run now repeats ``long_slip`` up to packet 2 eight times: four sample starts one cycle apart,
at the nominal pair period and at one 113 ps longer, which moves the bursts by about four cycles against
block 2's close.
The old full run of the case stays in front of them.

.. list-table:: First colliding read of packet 2, cycles into its burst, from probe runs of the overflow run
   in a build outside the repository
   :header-rows: 1

   * - Run
     - Cycle into the burst
     - Mutant 29
   * - full case, as before
     - 3
     - caught
   * - nominal period, start +0 to +3 cycles
     - 2, 1, 7, 3
     - caught at +2 and +3
   * - period 113 ps longer, start +0 to +3 cycles
     - 6, 4, 3, 7
     - caught at +2

Without the mutant the eight repeats pass.
The probe runs show the collision phases only in that build, and the bench does not check that each phase
is reached.

.. list-table:: Mutant runs
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - caught over all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - caught in control logic
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - lines covered
     - 94.70%
     - 94.70%
   * - branches covered
     - 91.96%
     - 91.96%
   * - RTL simulation, all runs
     - 10.3 s
     - 17.1 s

The before column is the run recorded at the top of this file.
The after column is from ``signoff run signoff/demod_chip.toml -j 2 --only bench,coverage`` and
``signoff run signoff/demod_chip.toml -j 2 --only mutants`` on commit 0ddfa86 of the ``tests`` branch.
Mutant 22 is now caught by the pilot run and mutant 29 by the overflow run.
The mutant run took 745 s on two cores and was run once, since every run of the bench is deterministic.

.. list-table:: Survivors after the update timing check
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - 10, averaging shift bit 2 inverted in the hold value
     - the shift is loaded again from UPDATE_CTRL before any tap's gradient uses it, as above
   * - 23, tap bank 3 output register bit 11 inverted in its hold path
     - every reader takes the register only in the cycle after it is loaded, as above
   * - 30, symbol buffer enable not held low in test mode
     - ``test_mode`` changes only with ``rst_n`` low, and the port sends only words written since that
       reset, as above
   * - 92, 97, 99 and 104, in the control draw
     - not examined here; the control draw passes with 16 of 20 against 14

The update's late and dropped paths (UPDATE_LATE, the DROP state) are still not reached by any run, as the
coverage report lists.
The gate-level runs repeat the longer pilot and overflow runs at about 32 us of simulated time a second,
which adds roughly two and a half minutes a start to those two runs.
