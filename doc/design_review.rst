=============
Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, in
three independent passes: ordinary operation, limits and mode changes, and budgets. A
second reading of the plan later added the cases C1 to C5, and the receiver-time wrap was
added as C6. The review of the closure changes after the first full run added R10 to R14.
Each fault below was shown with a failing case, the plan was fixed, and the
fix is covered by the named testbench run (``+test=NAME``), the tick-schedule bench
(``make tick-sim``) or a flow step.

==== ======== ========================================= ============================================ =================================
Case Severity Failing case                              Fix                                          Covered by
==== ======== ========================================= ============================================ =================================
R1   serious  A tick on sample 0 of a block was         The tick falls on a block boundary, and each ``workload`` (tick-to-solution
              measured in the rounds of that block, so  measurement is the state swapped out at the  figure, ticks at several block
              the last one came 13,300 cycles late and  end of its round on the block before         phases, every measurement
              five ticks in eight missed the 85 us read                                              against the model)
R2   serious  An APB reset during a waiting read let a  ``apb_presetn`` used directly, reset-state   ``resets``
              late acknowledge answer a new request;    flags both ways, the core drops a request
              a core reset hung a waiting transfer      that falls early, a waiting transfer ends
                                                        with ``apb_pslverr``
R3   serious  A swap wrote back rate words that the     One writer per state word and a channel      ``retune``, four-state run
              host or loop engine had just changed;     enable flop reset to 0
              random state dumped from every channel
              after power-up
R4   serious  Zero weights divided by zero, ties were   Channel count per pass, exclusion only with  ``solver``
              arbitrary, and three exclusions could     three or more in the pass, lowest channel
              leave one satellite                       wins a tie, no divide on a zero weight sum
R5   serious  Bias at sample indices drifted against    The block flag stamps the core time and the  ``fe_ppm``
              the core-clock pulse by 1.8 ms an hour    pulse phase; steering is referred to it
R6   moderate Two dumps of one lane 137 cycles apart    16-entry dump queue filled at the swap       ``epochs``, ``workload`` (dump
              outran the loop engine                                                                 count)
R7   moderate A solution update in the middle of a      Reading the first byte snapshots the         ``solver`` (spanning read)
              ten-byte read mixed two ticks             solution
R8   moderate The north edge needed 2,320 um of die     North I/O pair moved south (N 19, S 13)      floorplan check in CI
R9   moderate Eleven south pads did not fit east of     Clock, reset, 1PPS and one core pair east of floorplan check in CI; 1PPS
              the state RAM                             the RAM, the rest west                       pad-to-pad figure
R10  serious  With 1 s ticks the programmed time takes  The tick falls on the boundary that starts   every run with ticks (readable
              eight positions in its block, and a tick  the block containing its programmed time, so within 9,987 cycles of both the
              waited up to 896 samples (54.7 us) for    the tick sample is at most one block before  tick sample and the programmed
              the next boundary, so the solution was    it and never after it                        time), tick-schedule bench (all
              readable about 117 us after the                                                        64 positions)
              programmed time. The bench counted only
              from the tick sample
R11  serious  The lane multiplexer into the state RAM's The whole state RAM command (enables,        ``workload``, ``retune`` and
              write-data register was the worst setup   address, write data) passes one more         every other run against the
              path of every placed run; registering the register stage beside the macro; load        model; block schedule figure
              write data alone behind it would write    returns, host reads and the round start      measured again
              each word at the next word's address      follow it by one cycle
R12  serious  The core reset went from the synchroniser One kept stage per region, cleared by the    four-state run (release check,
              to about 30,000 flops on one net; a flop  synchroniser and bypassed in test mode like  seen to fail with lane 3 a cycle
              stage added after it sits on a scan       it; every region leaves reset on the same    late); scan shift on the final
              chain, where a shifted 0 clears its       cycle                                        netlist; recovery slack in both
              region in mid-shift                                                                    modes
R13  serious  With the registers at 3.0 ns and the      Memory clock pins come from an earlier point clock-tree record R24 (insertion
              memories left at 4.4 ns by the balance,   of the trunk than the registers around them, per sink group, memory pins 1.47
              each memory input needed about 3.4 ns of  at least 0.65 ns before their earliest       to 2.93 ns slow); R26: hold met
              hold and the 512-deep read path kept 0.46 writer; write setup into the macros is       at every memory pin in both modes
              ns                                        checked                                      at every corner
R14  moderate An ``apb_presetn`` in the last cycle of a The pop toggle flips only on a transfer      ``resets`` (APB reset mid-read of
              FIFO read cleared the request after the   completed on the APB side and is cleared     the FIFO)
              acknowledge, which the core took for a    only by ``core_rst_n``
              completed read, so the entry was lost
C1   serious  A channel enabled during its own round    Write-back, dump and measurement only for a  ``start_block``, ``late_disable``
              was overwritten by the lane's stale       channel active at swap-in and not disabled
              state at swap-out                         since; queued dumps of a disabled channel
                                                        are discarded
C2   serious  The host could not choose the block on    A start block in the config word; arming     ``start_block``
              which a loaded code phase applies         takes effect at that block's swap-in or sets
                                                        a missed flag
C3   serious  Residuals folded to +/-0.5 ms split the   Fold around the predicted bias (host's first ``solver``, ``workload``
              satellites when the bias neared 0.5 ms    value, then bias plus drift times the tick
                                                        period); the bias stays continuous
C4   moderate A FIFO pop could not tell a completed     A pop toggle in the APB domain, flipped on a ``resets``
              read from one cut by APB reset            completed last-byte read and cleared only by
                                                        the core reset
C5   moderate Capture-cycle hold across domains was     The ``shift`` mode leaves ``scan_en``        R35 times every capture and
              never timed in test mode                  free, so capture cycles are timed with       shift path on extracted
                                                        the shift cycles at 40 ns on ``core_clk``,   parasitics: sign-off's output
                                                        crossing paths as ordinary paths, hold       setup +4.68 ns slow, hold
                                                        included                                     +0.014 ns fast and +0.097 ns
                                                                                                     slow, with no ECO change (R31:
                                                                                                     +4.49, +0.017 and +0.055 ns)
C6   serious  The ms count of the receiver time wrapped The ms count wraps at 4,294,967,000, a whole tick-schedule bench (1 ms, 3 ms
              at 2^32 ms (49.7 days), so the receiver   second, and due and its distance are taken   and 1 s ticks across the wrap)
              time and with it the pulse stepped by 296 modulo that wrap
              ms, in a part that runs for years
==== ======== ========================================= ============================================ =================================

Checked and found to close: block schedule and ring slack (6,966 and 7,158 cycles against
7,351), SRAM area (0.732 mm2), SRAM clock-to-output with a register at each macro output,
front-end setup and hold, APB budgets (no combinational input-to-output path), and the
current-density limits from the technology LEF.


