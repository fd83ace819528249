.. ============================================================================
.. design_review.rst: Tramore-CPR design review result
.. ============================================================================

=========================
Tramore-CPR design review
=========================

1 Findings
==========

The plan was read against the requirements before design work began. Each
finding is a concrete case worked through the plan step by step until it
failed, in the data path, the crossings and resets, the budgets or the
floorplan. R1 to R13 come from the first review and S1 to S3 from a second
review of the corrected plan. Every finding was fixed, and no requirement was
eased. Section numbers refer to the specification (Tramore-CPR carrier phase
and gain tracker). The findings are listed in the following table.

+-----+------------------------------------+----------+------------------------------------+--------------------------+
| No. | Failing case                       | Severity | Fix                                | Covered by               |
+=====+====================================+==========+====================================+==========================+
| R1  | A window of constant energy (det = | high     | theta fitted alone as (S3 - kappa  | singular run             |
|     | 0) with kappa at 410 and E at 127  |          | * S1) / S0 (5.3)                   |                          |
|     | applies kappa * E twice, 0.05 turn |          |                                    |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| R2  | With a net change three cycles     | high     | Arriving and departing frames      | drift run, ending with a |
|     | deep the frame correction counts   |          | switch together on a block         | drained window and more  |
|     | 12 old departing terms and misses  |          | boundary, S0 and S1 taken once all | traffic                  |
|     | 12 arriving ones, leaving a        |          | earlier terms have joined, no      |                          |
|     | lasting residue in S3 and S4       |          | snapshot before the correction     |                          |
|     |                                    |          | (4.4)                              |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| R3  | A 1 MHz offset moves the frame 7.7 | high     | History kept modulo 2^16,          | wrap run                 |
|     | steps a block, and a saturating    |          | correction from the wrapped        |                          |
|     | offset history sticks after about  |          | difference (4.2, 4.3)              |                          |
|     | 32 us                              |          |                                    |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| R4  | Nkappa / det comes out in 2^-10    | medium   | Scaled numerators Ntheta * 2^6,    | model's unit tests,      |
|     | turn per step, so a kappa of 262   |          | Nkappa * 2^10 and SA * 2^8 (5.2)   | workload run             |
|     | truncates to 0, and SA / NP misses |          |                                    |                          |
|     | Q8.8                               |          |                                    |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| R5  | Signed by default, a pilot's       | medium   | Unsigned fields declared (2.2,     | fullscale run            |
|     | weight of 63 reads -1 and E is     |          | 4.1)                               |                          |
|     | capped at 63                       |          |                                    |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| R6  | A first pilot at symbol 5 of block | medium   | Grid locks to the first pilot      | pilots run, gaps run     |
|     | 0 makes every later pilot a slip   |          | after a reset or a load (3.7)      |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| R7  | A core reset during a table        | medium   | Applied copy in the pclk domain,   | config, core_reset and   |
|     | rewrite fetches unapplied, half-   |          | set only by CTRL.APPLY, frozen in  | both_resets runs         |
|     | written staging registers, and the |          | flight, the only copy sent (10.1   |                          |
|     | reset rules conflict               |          | to 10.3)                           |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| R8  | Clock-gated banks never clock in   | medium   | Each gate's enable includes its    | four-state reset         |
|     | their synchronous reset            |          | domain's reset (11.1)              | simulation, gate-level   |
|     |                                    |          |                                    | simulation from random   |
|     |                                    |          |                                    | starts                   |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| R9  | With s = 63, E = 127 and e = -256, | medium   | Sums use c = E - 64 (4.1)          | fullscale run, with the  |
|     | a frame move of 7 steps wraps S4   |          |                                    | model's range assertion  |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| R10 | A ring of 256 words limits D to    | medium   | Symbols written after the energy   | bench's fixed-latency    |
|     | 255, which leaves about 66 cycles  |          | window, D tracked (7)              | check in every run       |
|     | ahead of the final derotator, not  |          |                                    |                          |
|     | 100                                |          |                                    |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| R11 | Scan flip-flops and taps raise a   | medium   | Core sized from the scan-replaced  | CI floorplan check on    |
|     | core sized at first synthesis from |          | netlist and taps, about 172 x 108  | the placed database      |
|     | 53% to about 58%                   |          | um (12.1)                          |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| R12 | A load lands at block b + 1 or b + | medium   | LOAD records the block of each     | config run               |
|     | 2 with the clocks' phase, and the  |          | load (10.1)                        |                          |
|     | model cannot tell which            |          |                                    |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| R13 | Via stacks to M8 block about 16%   | medium   | Router reduction counts the grid's | per-region M7 report on  |
|     | of M7, so a one-third signal       |          | share f, report counts grid and    | the routed database,     |
|     | reduction lets M7 reach 72%        |          | signal shapes together (13.3)      | seen to fail once on a   |
|     |                                    |          |                                    | bad input                |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| S1  | An APB reset during a transfer     | high     | Request cleared at once, applied   | apb_reset run            |
|     | clears the applied copy while the  |          | copy only from the fourth pclk     |                          |
|     | core can still load it, giving a   |          | cycle of the reset (10.3)          |                          |
|     | torn configuration                 |          |                                    |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| S2  | If each of the four fits in flight | high     | Each snapshot carries its frame,   | drift run, model's unit  |
|     | moved the frame by its own offset, |          | theta is that frame plus the       | tests                    |
|     | a constant phase of 20 would take  |          | offset, delta is the rounded theta |                          |
|     | the frame to 20, 40, 60 and 80     |          | less the frame in force (4.2, 5.2) |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| S3  | Two-thirds of M7 in every region   | high     | A fixed third of the M7 tracks     | CI floorplan check, per- |
|     | can still leave no track free from |          | reserved full height by blockages, | region M7 report         |
|     | edge to edge, and the chip's       |          | via stacks placed off them (13.3)  |                          |
|     | routes cannot change track         |          |                                    |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+

2 Review of the power change
============================

Release 1.2 gates the divider's stages by a valid bit that travels with each
division (section 5.6) and builds the three long delay lines of the data
path as rotating banks (sections 3.2 and 3.4). The change was reviewed
before its RTL was committed, against the specification and the RTL change
alone. The review ran the bench's eleven runs on the changed RTL, the old
and the new RTL side by side over 3.2 million cycles with 1,965 core resets
of 32 to 331 cycles at random points and about 470 ``scan_en`` episodes,
the old and the new divider on 314,113 divisions, the four-state reset
simulation, a zero-delay gate-level run of the energy window and slicer,
and the m109 proofs of both units. Each comparison was seen to fail on a
broken input. It did not run sign-off, the netlist bench runs, the scan
flush or timing. The findings are listed in the following table.

+-----+------------------------------------+----------+------------------------------------+--------------------------+
| No. | Failing case                       | Severity | Fix                                | Covered by               |
+=====+====================================+==========+====================================+==========================+
| P1  | Section 11.1 said every gate but   | low      | Section 11.1 lists the banks       | four-state reset         |
|     | three includes its reset, but 12   |          | without a reset, whose gates open  | simulation (text only)   |
|     | solver gates open on their tokens  |          | on tokens or valid bits alone. RTL |                          |
|     | alone, so the sums snapshot stays  |          | unchanged, as each register is     |                          |
|     | shut through a core reset          |          | written before it is read          |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| P2  | Section 11.2 did not list the bank | low      | Rings added to 11.2. The core      | scan entry run (release  |
|     | select rings as arbitrary after a  |          | reset that 11.2 requires after a   | 1.3): a random shift,    |
|     | shift. A ring left at 0 writes no  |          | shift sets each ring to its first  | the minimum resets and   |
|     | bank, so window data stays 0;      |          | bank; with it, 470 scan episodes   | the workload, on the     |
|     | random rings without a reset gave  |          | gave no difference                 | final netlist            |
|     | 32,431 output differences in       |          |                                    |                          |
|     | 100,000 cycles                     |          |                                    |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+
| P3  | Seven mutants pass all eleven runs | low      | None in the RTL. SBY proofs of     | mutant proofs (section   |
|     | and change no output: the resets   |          | equivalence, as for survivor 109,  | 14.3), the bank mutants  |
|     | of valid_pipe and divide_valid     |          | where they are written; the rest   | by ``make bank-proofs``  |
|     | removed, valid_pipe [1] or stage   |          | are listed as survivors that no    | from release 1.3         |
|     | 2's enable stuck at 1, the reset   |          | test can catch                     |                          |
|     | term removed from either bank      |          |                                    |                          |
|     | enable, and the sample ring reset  |          |                                    |                          |
|     | to its third bank                  |          |                                    |                          |
+-----+------------------------------------+----------+------------------------------------+--------------------------+

The cases worked without a fault are the following.

- Back-to-back loads: valid bits at tokens 8, 13, 15 and 16 (the last the
  next snapshot's gain) bring gain, theta and kappa to stage 16 at tokens
  25, 30 and 32. The divider comparison had 104,460 back-to-back divisions
  and no difference.
- A load in the first cycle after a core reset cannot occur, as the tokens
  and ``divide_valid`` are reset; at unit level 771 such divisions passed.
- A core reset in mid-division: the 42 resets of the core_reset run land
  with divisions in flight and pass.
- A core reset in mid-stream: the banks hold zero from the fourth reset
  edge (window data) and the tenth (slicer energy), so every reset of 20
  edges or more gives the old outputs, against the minimum of 32.
- Scan in mid-division and mid-stream needs only the core reset of section
  11.2; ``scan_en`` pulses alone give the divider extra clock pulses only.
- Four-state start: the stages stay unknown until their first division, and
  none reaches a control output, ``out_data`` or a sampled quotient.
- Input gaps: the banks rotate in every cycle and invalid beats enter as
  zero. The gaps run passes.
- Gate enables come from flip-flops (or a flip-flop and the inverted
  reset), the gate's latch holds them while the clock is high, and no
  enable depends on a register it gates.
- The output register reads the bank rewritten on the same edge. The bank's
  gated clock comes later, which adds to hold, and the zero-delay gate-level
  run matched the RTL over 299,960 cycles.
- Extra clock pulses on a divider stage change no output, because stage k is
  always written when stage k - 1 holds an arriving division, stage 16 is
  read only on arrival, and the valid bits run on the free clock. Extra
  pulses on a rotating bank do change the output: a bank gate held open
  fails all eleven runs.

3 Review of the CTRL.ERROR change
=================================

Release 1.3 adds ``CTRL.ERROR`` as a metal-only change (specification,
section 16). The RTL change was reviewed before it was committed, against
the specification and the change alone. The review worked each case of the
following lists through the patched register file cycle by cycle, and then
simulated the register file with its reset synchronizer and a clock-gate
model under Icarus, with 30 checks of which one failed (E1). It did not run
the bench, sign-off, the netlist runs or timing. The findings are listed in
the following table.

+------+------------------------------------------+----------+--------------------------------+------------------------+
| No.  | Failing case                             | Severity | Fix                            | Covered by             |
+======+==========================================+==========+================================+========================+
| E1   | After a scan shift with psel and penable | medium   | Section 11.2 requires an APB   | scan entry run (both   |
|      | high on the pins and a 1 shifting        |          | reset of its minimum length    | resets after a random  |
|      | through the pslverr register, CTRL.ERROR |          | after the last shift as well   | shift, then the        |
|      | is set at that pclk edge, because the    |          | as the core reset. RTL         | workload), on the      |
|      | flag is outside the chains and test_mode |          | unchanged                      | released netlist       |
|      | holds the APB side out of reset. Section |          |                                |                        |
|      | 11.2 asked only for a core reset, which  |          |                                |                        |
|      | keeps the flag, so the first CTRL read   |          |                                |                        |
|      | returned 0x100 with no bus error. With   |          |                                |                        |
|      | pwdata[8] = 1 a shift can also clear a   |          |                                |                        |
|      | recorded error                           |          |                                |                        |
+------+------------------------------------------+----------+--------------------------------+------------------------+
| E2   | Release 1.2 already had the same gap:    | medium   | The same rule of section 11.2  | scan entry run         |
|      | with only the core reset after a shift   |          |                                |                        |
|      | the APB side keeps the shifted staging   |          |                                |                        |
|      | registers, applied copy and queued       |          |                                |                        |
|      | apply, and the core's request after its  |          |                                |                        |
|      | reset loads a configuration that nobody  |          |                                |                        |
|      | wrote                                    |          |                                |                        |
+------+------------------------------------------+----------+--------------------------------+------------------------+
| E3   | Sections 11.1 and 11.2 said the reset    | low      | Both sections name the flag as | text only              |
|      | synchronizers hold the only flip-flops   |          | the exception, with the reason |                        |
|      | outside the chains and that every        |          |                                |                        |
|      | register with a load enable is clock     |          |                                |                        |
|      | gated, which the flag breaks             |          |                                |                        |
+------+------------------------------------------+----------+--------------------------------+------------------------+
| E4   | The flag cannot be loaded or observed by | low      | None needed for function.      | not covered            |
|      | scan, so its logic and its path into     |          | Stated in section 11.2 and in  |                        |
|      | apb_prdata[8] are not covered by scan    |          | the integration notes          |                        |
|      | patterns                                 |          |                                |                        |
+------+------------------------------------------+----------+--------------------------------+------------------------+

The cases worked without a fault are the following.

- An unlisted address (0x00C, 0x07C, 0x200 and 0xFFC), a write to a
  read-only register (THETA) and unaligned accesses (a write to 0x005 and a
  CTRL write of 0x101 to 0x001) each complete with ``apb_pslverr`` = 1,
  read 0, change nothing and set ERROR from the next access on.
- A CTRL write with bit 8 = 0 keeps ERROR and one with bit 8 = 1 clears
  it. Neither write has an error.
- The core reset keeps ERROR, since the register file has no core reset
  input, and the APB reset clears it from the first ``pclk`` edge of the
  reset.
- Back-to-back accesses with no idle cycle: an error and then a CTRL read
  returns 0x100, an error and then a clear leaves 0, and a clear and then an
  error leaves 1.
- A CTRL write of 0x101 while a transfer is in flight clears ERROR and
  queues one apply, which starts when the transfer completes.
- ``presetn`` asserted in the access phase of an erroring access clears
  ERROR from the first edge. The access waits out the reset and completes
  at the third edge after the release with ``apb_pslverr`` = 1, which sets
  ERROR. ``presetn`` released across a CTRL write of 0x100 completes with
  no error and ERROR at 0.
- Wait states and ``apb_pready`` are unchanged, and ERROR changes only at a
  completion or a reset, so a read never sees it change during its access.
- Power-up: the flag is unknown only until the first ``pclk`` edge of the
  APB reset, like every other register with a synchronous reset.
