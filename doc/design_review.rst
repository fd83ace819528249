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
