.. ============================================================================
.. specification.rst: Tramore-CPR block specification
.. ============================================================================

==========================================
Tramore-CPR carrier phase and gain tracker
==========================================

1 Description
=============

Tramore-CPR is one slice of the carrier phase recovery of a coherent modem
DSP. It takes four symbols per core cycle at 1.0625 GHz (4.25 GBd), fits the
phase model

   phi(k) = theta + kappa * (E(k) - 64)

over the last 1,024 symbols by soft-weighted least squares, and delivers the
derotated symbols and a pilot-based gain estimate to the demapper at a fixed
latency. E(k) is the weighted energy of the neighbours of symbol k, so the
second term follows the nonlinear phase that a symbol's neighbours impose on
it. theta is the laser phase at E = 64.

The slice is one flat block in ASAP7 with the top module ``tramore_cpr``. The
data path never stalls. A configuration is written over APB3 and loaded into
the core at a block boundary, and the fitted coefficients can be read back.

The units are listed in the following table in the order of the data flow.

=============================  ============================  =====================================
Unit                           Module                        Function
=============================  ============================  =====================================
Input stage                    ``tcpr_input_stage``          Registers the beat, zeroes invalid beats
Energy window                  ``tcpr_energy_window``        p = I^2 + Q^2, weighted window sum E
Provisional derotator, slicer  ``tcpr_slicer``               Derotation by the latest fit, decisions,
                                                             phase error, soft weight, pilot amplitude
Pilot grid                     ``tcpr_pilot_grid``           Pilot spacing check and slip counter
Product terms                  ``tcpr_terms``                Frame, arriving and departing terms,
                                                             net change
Window sums                    ``tcpr_window_sums``          Seven running sums and frame correction
Solver                         ``tcpr_solver``               Normal equations, quotients, coefficients
Final derotator                ``tcpr_final_derotator``      Derotation by the centred fit, outputs
Register file                  ``tcpr_regfile``              APB3 slave, staging and applied copies
Configuration crossing         ``tcpr_cfg_cross``            Applied copy from ``pclk`` to the core
Status crossing                ``tcpr_status_cross``         Coefficients and status to ``pclk``
=============================  ============================  =====================================

2 Conventions
=============

2.1 Beats, blocks and symbols
-----------------------------

A beat is the group of four symbols on the input port in one core cycle.
Beats are numbered n = 0, 1, 2, ... from the first core cycle after the core
reset is released, whether ``in_valid`` is high or not. Lane l of beat n holds
symbol k = 4n + l, so lane 0 is the earliest symbol. A block is 8 consecutive
beats (32 symbols), and beat n belongs to block b = floor(n / 8).

Every stage of the pipeline handles the beats in this numbering. Where this
document says that a setting or a fit applies to block b, it applies to the
symbols of beats 8b to 8b + 7, at whatever cycle each stage handles them.

2.2 Number formats
------------------

The fields and their formats are listed in the following table. Signed
values are two's complement.

==========================  =====  ========  ==================================
Quantity                    Bits   Signed    Unit
==========================  =====  ========  ==================================
I, Q (in and out)           8      yes       ADC step
p, power                    7      no        2^ENERGY_SCALE of I^2 + Q^2
w(j), window weight         6      no        1/64
E(k), weighted energy       7      no        same as p
c = E - 64                  8      yes       same as p
m, derotation phase         10     no        turn / 1024, wraps
r, residual phase           10     yes       turn / 1024
ph, measured phase          10     no        turn / 1024, wraps
e, phase error              10     yes       turn / 1024
s, soft weight              6      no        1/63
a, pilot amplitude          8      no        ADC step
theta                       16     no        turn / 65536, wraps
kappa                       16     yes       turn / 2^20 per energy step
gain                        16     no        Q8.8 of the pilot amplitude
S0 .. S4, NP, SA            32     see 4.1   modular
==========================  =====  ========  ==================================

2.3 Narrowing
-------------

Quotients truncate toward zero. Every other narrowing rounds half up and
saturates. Rounding half up by a shift of n bits means adding 2^(n-1) and
then shifting right arithmetically. Saturation clamps to the range of the
target format. A phase (m, ph, theta) wraps instead of saturating. In the
formulas below, ``rnd(x, n)`` is (x + 2^(n-1)) >> n with an arithmetic shift,
``sat(x, lo, hi)`` clamps x, and ``wrap10(x)`` is x reduced to -512 .. 511
modulo 1024.

3 Data path
===========

3.1 Input stage
---------------

The input stage registers ``in_valid``, ``in_data`` and ``in_pilot``. A beat
with ``in_valid`` low is forced to zero data and no pilot flag, so an invalid
symbol has I = Q = 0 and is not a pilot. ``in_pilot[l]`` flags lane l.

3.2 Energy window
-----------------

Each symbol's power is

   p(k) = sat(rnd(I^2 + Q^2, ENERGY_SCALE), 0, 127)

with ENERGY_SCALE from 0 to 15. A scale of 0 takes I^2 + Q^2 unshifted. The
weighted energy is

   E(k) = sat(rnd(sum over j = -M .. M of w(abs(j)) * p(k + j), 6), 0, 127)

with M = (WINDOW_TAPS - 1) / 2. Symbols before beat 0 count as p = 0. The
window reaches M symbols into the future, so E(k) is formed once symbol k + M
has arrived. Each p is formed with the ENERGY_SCALE in force for its own beat,
and E(k) with the weights in force for the beat of symbol k.

The beat's data waits 12 cycles in the window while E is formed. This delay
is built as 11 banks of 64 bits and a 64-bit output register. A one-hot
select, reset to the first bank, moves by one bank per cycle. The selected
bank takes the new beat through its own clock gate, and on the same edge
the output register takes the beat that the bank held, which is 11 cycles
older. Only the selected bank and the output register are clocked in a
cycle. Every bank loads while the core reset is asserted, and a reset of the
minimum length (section 9.5) holds the data at zero for longer than the
delay, so the output matches a 12-stage shift register in every cycle after
the reset. The banks have no reset.

WINDOW_TAPS is set in ``tcpr_pkg`` to an odd value from 5 to 13. It changes
the area and nothing else. The first synthesis at the slow corner gave the
cell counts in the following table, and WINDOW_TAPS is 5, the value that
comes nearest the planned 50,000 cells.

===========  ========
WINDOW_TAPS  Cells
===========  ========
5            104,965
7            105,993
9            108,050
13           110,217
===========  ========

The window is about a ninth of the logic, so no accepted value brings the
block near the planned count. The eight derotators, the eight lane term
units and the solver's multiplier and divider hold most of it.

3.3 Provisional derotator
-------------------------

Beats of block b are derotated by the coefficients of fit b - 8 (section
5.5), C(b - 8). With theta and kappa of that fit and c = E(k) - 64, the
derotation phase is

   phi(k) = (theta + rnd(kappa * c, 4)) mod 65536
   m(k)   = rnd(phi(k), 6) mod 1024

Derotation multiplies the symbol by exp(-j 2 pi m / 1024):

   I' = sat(rnd(I * COS(m) + Q * SIN(m), 8), -128, 127)
   Q' = sat(rnd(Q * COS(m) - I * SIN(m), 8), -128, 127)

The table holds the quarter wave T(i) = floor(256 * sin(2 pi i / 1024) + 0.5)
for i = 0 .. 256, so T(0) = 0 and T(256) = 256. With the quadrant
q = m >> 8 and i = m & 255, SIN and COS are given in the following table.

========  =============  =============
q         SIN(m)         COS(m)
========  =============  =============
0         T(i)           T(256 - i)
1         T(256 - i)     -T(i)
2         -T(i)          -T(256 - i)
3         -T(256 - i)    T(i)
========  =============  =============

The final derotator (section 6) uses the same formulas.

3.4 Slicer and phase detector
-----------------------------

The constellation unit is 32, so 16QAM points lie at +-32 and +-96 on each
axis. A data symbol is sliced as 16QAM, each axis on its own: a derotated
value v gives the decision d = -3 for v < -64, -1 for -64 <= v < 0, +1 for
0 <= v < 64, and +3 for v >= 64. A pilot is sliced as QPSK on the corner
points: d = +3 for v >= 0 and -3 for v < 0.

The phase detector takes the imaginary part of x' times the conjugate of d,

   z = Q' * dI - I' * dQ

and scales it by the inverse of the decision's energy:

   r = sat(rnd(z * G(dI^2 + dQ^2), 12), -512, 511)

with G(2) = 10430, G(10) = 2086 and G(18) = 1159, which are
4096 * 1024 / (2 pi * 32 * (dI^2 + dQ^2)) rounded to the nearest integer.
For a small error r is the symbol's phase against its decision, in turns /
1024. The measured phase of the symbol is

   ph(k) = (m(k) + r(k)) mod 1024

The slicer delays the samples to the derotator and carries E(k) beside the
stream. Both delays are rotating banks built as the data delay of section
3.2, with the sizes given in the following table. The stages include the
output register. The energy's input register is not part of its delay and
stays an ordinary register, because the derotator reads it.

======================================  =====  ============  ======
Delay                                   Banks  Width (bits)  Stages
======================================  =====  ============  ======
Window data to the derotator's samples  3      64            4
Energy input register to ``sl_energy``  11     28            12
======================================  =====  ============  ======

3.5 Soft weight
---------------

The error-vector magnitude is measured in the L1 norm,

   v(k)   = abs(I' - 32 * dI) + abs(Q' - 32 * dQ)
   idx(k) = sat(rnd(v(k), 1), 0, 31)

and indexes the 32-entry reliability table RELIABILITY. The raw weight is

- 0 for an invalid beat,
- 63 for a pilot,
- RELIABILITY[idx(k)] for a data symbol.

The weight s(k) that the sums use is the raw weight, or 0 where the phase
error e(k) of section 4.2 lies outside -256 .. 256 (more than a quarter turn).

3.6 Pilot amplitude
-------------------

A pilot's amplitude is its projection on the QPSK decision,

   a(k) = sat(rnd((abs(I') + abs(Q')) * 181, 8), 0, 255)

where 181 / 256 is 1 / sqrt(2). For a data symbol a(k) is computed the same
way and is never used.

3.7 Pilot grid
--------------

The pilot grid checks the pilot positions against PILOT_SPACING. It counts
valid symbols only, so an invalid beat does not move the grid. The grid is
unlocked after the core reset and from the first beat of each block at which
a configuration load takes effect. The first flagged pilot that it then sees
(the lowest lane of the earliest such beat) locks the grid with that symbol
at position 0. Each later flagged pilot whose distance in valid symbols from
the locking pilot is not a multiple of PILOT_SPACING increments PILOT_SLIPS.
Every flagged pilot is used by the sums, on the grid or off it. PILOT_SPACING
values below 4 act as 4. PILOT_SLIPS is 16 bits, saturates at 65,535 and is
cleared only by the core reset.

4 Window sums
=============

4.1 Window
----------

The sums cover the terms of the last 256 beats (1,024 symbols). Beat n joins
the sums, and beat n - 256 leaves them in the same step. For n < 256 nothing
leaves. The seven sums are listed in the following table, with c = E - 64.

=======  ===========================  ========  ===============================
Sum      Term of one symbol           Signed    Range over a full window
=======  ===========================  ========  ===============================
S0       s                            no        0 .. 64,512
S1       s * c                        yes       +-4,128,768
S2       s * c^2                      no        0 .. 264,241,152
S3       s * e                        yes       below 2^31
S4       s * c * e                    yes       below 2^31
NP       1 for a pilot, else 0        no        0 .. 1,024
SA       a for a pilot, else 0        no        0 .. 261,120
=======  ===========================  ========  ===============================

All sums and all terms are kept modulo 2^32. Each term is an exact integer
product of stored fields, and a departing term is formed again from the
stored fields with the arithmetic that formed it on arrival, so a symbol that
leaves returns every sum exactly to its value without it.

4.2 Frame
---------

Phase errors are kept relative to a frame f, a 10-bit phase. The frame of
block b is taken from fit b - 8:

   f(b) = rnd(theta of C(b - 8), 6) mod 1024

and f(b) = 0 while b - 8 < 0. The arriving phase error of symbol k of
block b is

   e(k) = wrap10(ph(k) - f(b))

The frame moves by delta(b) = wrap10(f(b) - f(b - 1)) at the start of block
b, with f(-1) = 0. A 32-entry history keeps the cumulative offset

   H(b) = (H(b - 1) + delta(b)) mod 65536,  H(-1) = 0

one entry for each of the last 32 blocks.

4.3 Arriving and departing terms
--------------------------------

The arriving terms of symbol k are formed from s(k), c(k) = E(k) - 64,
e(k), the pilot flag and a(k). The stored fields are e (10 bits) and s
(6 bits) in the error pair, and E (7 bits), the pilot flag and a (8 bits) in
the energy pair.

The symbols that leave during block b arrived in block b - 32. Their phase
error is moved into the frame of block b by the offset the frame has taken
since:

   corr(b) = H(b) - H(b - 32) as a 16-bit two's complement number
   e_dep   = e_stored - corr(b)

e_dep has 17 bits, and the departing terms use it in place of e. The
correction is exact while the frame moves by less than 32 turns in one
window.

The net change of beat n is the sum of its four lanes' arriving terms minus
the four departing terms of beat n - 256, for each of the seven sums.

4.4 Frame correction
--------------------

When the frame moves by delta(b) at the start of block b, the terms already
in the window are moved with it:

   S3 = S3 - delta(b) * S0_sw
   S4 = S4 - delta(b) * S1_sw

where S0_sw and S1_sw are the values of S0 and S1 once the net changes of all
beats before 8b have joined and none of block b has. The correction may join
the sums later, but always before the snapshot of block b.

4.5 Snapshot
------------

Snapshot j is the value of all seven sums once the net change of beat
8j + 7 and every frame correction up to block j have joined. It carries the
frame f(j). For the solver, S0, S2, NP and SA are read as unsigned and S1, S3
and S4 as signed 32-bit values. In range S0 and S2 are below 2^31, so the
solver's signed multiplier takes all five as 32-bit two's complement values.

5 Solver
========

5.1 Normal equations
--------------------

For each snapshot j the solver forms, on one shared signed 32 x 32
multiplier and with exact 64-bit results,

   det    = S0 * S2 - S1 * S1
   Ntheta = S2 * S3 - S1 * S4
   Nkappa = S0 * S4 - S1 * S3

The frame corrections of section 4.4 take two more products a block on the
same multiplier, so it is busy in 8 slots of each 8-cycle block.

5.2 Quotients
-------------

The three quotients come from one shared divider. Each numerator is scaled
so that the quotient lands in its coefficient's units:

   theta_off = sat(trunc(Ntheta * 2^6 / det), -32768, 32767)
   kappa     = sat(trunc(Nkappa * 2^10 / det), -32768, 32767)
   gain      = sat(trunc(SA * 2^8 / NP), 0, 65535)

trunc rounds toward zero. The fit's laser term is the offset added to the
snapshot's frame:

   theta = (f(j) * 64 + theta_off) mod 65536

Because a fit is relative to the frame that its own snapshot carried, and the
frame moves only by the rounded theta less the frame in force (section 4.2),
the four fits in flight move the frame once, where moving it by each fit's
offset would take a constant phase of 20 steps to frames of 20, 40, 60 and 80.

5.3 Special cases
-----------------

- S0 = 0 (an empty window): theta and kappa keep their values.
- S0 not 0 and det = 0 (a window of constant energy): kappa keeps its value,
  and theta is fitted alone with the kept kappa's share removed,

     theta_off = sat(trunc((S3 * 2^10 - kh * S1) / (S0 * 2^4)), -32768, 32767)

  where kh is the kappa held when snapshot j was taken (section 5.5).
- NP = 0 (no pilot in the window): gain keeps its value.

In range det is never negative, because S1^2 <= S0 * S2 for non-negative
weights.

5.4 Coefficient register
------------------------

The coefficient register holds theta, kappa and gain. The core reset sets all
three to 0. Fit j writes it, field by field, with the values of section 5.2
or keeps a field as section 5.3 says. C(j) is the register after fit j, and
C(-1) is the reset value. A fit index of 16 bits, j modulo 65536, goes with
it, and reads 0xFFFF after reset.

5.5 Schedule
------------

Snapshot j is taken at the end of block j at the sums. Fit j is written into
the coefficient register exactly 32 core cycles later, in the same cycle as
snapshot j + 4 is taken. kh for snapshot j is the kappa that the register
holds as that snapshot is taken, which is kappa of C(j - 5).

Fits are used as follows.

=============================  ==============
User                           Fit for block b
=============================  ==============
Provisional derotator          C(b - 8)
Frame                          C(b - 8)
Final derotator, ``out_gain``  C(b + 15)
=============================  ==============

Snapshot b + 15 covers blocks b - 16 to b + 15, so its window is centred on
block b, within half a block.

The window of C(b - 8) is centred about 24 blocks back, so the tracker
follows a laser phase drift only up to a limited rate: in the reference
model's run of 16QAM with a pilot every 32 symbols, noise of 1 ADC step
rms on I and on Q and the default configuration, it followed 4.6e-5 turn
per symbol over 34 turns with every output symbol nearest its sent point,
and lost lock from 4.7e-5 to 4.8e-5 turn per symbol on, by the seed of the
noise (Drift range, section 2).

5.6 Divider
-----------

The divider is a restoring divider of 17 pipeline stages. Stage 0 takes the
operands and checks for overflow, and stages 1 to 16 each form one quotient
bit, most significant first. The three divisions of a fit are loaded and
their results taken in the core cycles after the snapshot that are given in
the following table.

========  ====  =====
Quotient  Load  Taken
========  ====  =====
gain      7     25
theta     12    30
kappa     14    32
========  ====  =====

With a snapshot every 8 cycles the divider is loaded in 3 cycles of every 8,
and the kappa load of snapshot j and the gain load of snapshot j + 1 fall in
consecutive cycles.

A valid bit goes with each division. It is set in the cycle after the load,
when the operand registers hold the new operands, and moves one stage a
cycle through a valid pipeline that runs on the ungated clock and is cleared
by the core reset. Stage 0 is clocked only while the operands are valid, and
stage k only while stage k - 1 holds a valid division, each stage through a
separate clock gate. A stage keeps its division until the next one passes,
and two divisions loaded on consecutive cycles move on separate valid bits.
Stage 16 is read only in the cycles of the table, when it holds the division
loaded 18 cycles before. The gating therefore changes no result and no
latency.

The stage registers have no reset. A core reset clears the valid pipeline,
which drops any division in flight and leaves the stages as they are. A
division writes every stage before its quotient is read, so nothing from
before the reset reaches a result, and a division whose valid bit is set in
the first cycle after the reset passes normally.

6 Final derotator and outputs
=============================

The final derotator takes each symbol of block b from the symbol delay, with
its E(k) from the energy pair, and derotates it by C(b + 15) with the
formulas of section 3.3. The result is the output symbol.

The outputs of a beat that a rising edge of ``clk`` samples change at the
LATENCY-th rising edge after it, and the next edge is the first to sample
them. This holds for every beat, valid or not. ``out_valid`` is ``in_valid``
delayed and ``out_pilot`` is the registered pilot flag delayed, so both are
0 for an invalid beat. The data of an invalid beat is 0. ``out_block`` is 1
on the output of each beat 8b and 0 otherwise, and ``out_gain`` holds the
gain of C(b + 15) for the 8 outputs of block b. Before the output of beat 0,
``out_valid``, ``out_block``, ``out_pilot``, ``out_data`` and ``out_gain``
are 0.

LATENCY is fixed by the pipeline and is given in section 7. It must not
exceed 300 cycles.

7 Latency
=========

The latency from the input port to the output port is LATENCY = 209 core
cycles for every beat, against a limit of 300: the outputs of a beat that a
rising edge of ``clk`` samples change at the 209th rising edge after it, and
the next edge, the 210th, is the first to sample them. The stages of the RTL
are listed in the following table, in cycles from the beat on the input
port.

==============================================  ===========  ==========
Stage                                           Cycles       Budget
==============================================  ===========  ==========
Input stage and energy window                   14           8
Provisional derotator and slicer                14           11
Products, net change and add to the sums        9            7
Final energy read behind the slicer stream      172
Final derotator and output register             9            8
Total                                           209          198
==============================================  ===========  ==========

The slicer stream leaves the slicer 28 cycles after the beat was on the
input port, and E(k) and the pilot flag of that beat return from the
energy pair 172 cycles later. The symbol delay D, from the symbol write
after the energy window to the final derotator's read, is 187 cycles. The
ring of 256 words limits it to 255.

The schedule of section 5.5 ties the stages together in two places. Fit j
is written 32 cycles after snapshot j, and snapshot j follows the add of
beat 8j + 7 into the sums by one cycle. The provisional derotator uses the
coefficients 13 cycles before the slicer stream, so it must find C(b - 8)
in its history when beat 8b arrives. The coefficient selectors keep the
live fit and three older ones, which gives a window of 28 to 50 cycles
after beat 8j left the slicer in which C(j) must appear. With 9 cycles from
the stream to the sums the solver writes it 9 + 7 + 1 + 32 = 49 cycles
after, so one more cycle between the slicer and the sums would break the
schedule. The final derotator needs C(b + 15), which is written 170 cycles
after beat 8b left the slicer, two cycles before the beat's final energy
arrives.

8 Memories
==========

The six SRAMs are ``fakeregfile_128x64`` macros, two-port with 128 words of
64 bits, one read and one write a cycle, and read data one cycle after
``rclk``. Each pair forms one 256-word circular buffer that is written with
one word each cycle, at word address n mod 256 for beat n. Within a pair the
macro is chosen by the low bit of the word address and the macro address is
the upper seven bits. No macro is read at the address written in the same
cycle. Lane l occupies bits [16l + 15 : 16l] of a word.

===========  ==============================  ============================
Pair         Instances                       Lane field (16 bits)
===========  ==============================  ============================
Symbol       ``u_sym_ram0``, ``u_sym_ram1``  I [7:0], Q [15:8]
Energy       ``u_nrg_ram0``, ``u_nrg_ram1``  E [6:0], pilot [7], a [15:8]
Error        ``u_err_ram0``, ``u_err_ram1``  e [9:0], s [15:10]
===========  ==============================  ============================

The departing word of the energy and error pairs is read in the cycle before
its address is written again. For the first 256 beats after the core reset
the memories hold no valid words and the departing terms are taken as zero.
The energy pair is read twice a cycle, for the departing word and for E(k) of
the final derotator. The two words read in one cycle belong to beats whose
numbers differ by an odd number, so they always fall in different macros.

9 Clocks, resets and modes
==========================

9.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other, and two modes. In
``func`` both ``test_mode`` and ``scan_en`` are 0. In ``shift``
``test_mode`` is 1 and ``rst_n`` and ``presetn`` are held inactive, while
``scan_en`` is timed from its port to every scan flip-flop and clock gate
against the shift clocks, with the 5 ns budget of the other static inputs.
The clocks are listed in the following table.

============  ========  ==========  ==========  =================  ================
Clock         Port      func        shift       Setup uncertainty  Hold uncertainty
============  ========  ==========  ==========  =================  ================
``core_clk``  ``clk``   0.941 ns    10 ns       28 ps              8 ps
``apb_clk``   ``pclk``  5 ns        10 ns       150 ps             8 ps
============  ========  ==========  ==========  =================  ================

The core period follows from the symbol rate, four symbols a cycle at
4.25 GBd. Signals between the clocks pass only through the crossings of
section 10.

9.2 Port timing
---------------

The port budgets in ``func`` are listed in the following table. Every input
is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 3 fF. In
``shift`` every port takes half the shift period.

==============================================  ============  ==============================
Ports                                           Clock         Budget
==============================================  ============  ==============================
``in_*``                                        ``core_clk``  376 ps input delay
``out_*``                                       ``core_clk``  423 ps output delay
``apb_*``                                       ``apb_clk``   2.75 ns input and output delay
``rst_n``, ``presetn``, ``test_mode``, scan     own clock     half the period
==============================================  ============  ==============================

9.3 Reset scheme
----------------

Each reset asserts asynchronously and is released through a two-stage
``tcpr_reset_sync`` in its own domain, ``rst_n`` into ``core_clk`` and
``presetn`` into ``apb_clk``. The synchronizer's output falls as soon as the
pin does and rises at the second rising edge of its clock after the pin
rises. ``test_mode`` bypasses the synchronizer, so that in scan test each
domain's reset follows its pin. Every other register takes a synchronous
reset from the synchronizer's output, because no ASAP7 scan flip-flop has an
asynchronous reset. The clocks must therefore run during a reset.

Beat 0 is the beat on the input port at the third rising edge of ``clk``
after ``rst_n`` rises, when ``rst_n`` changes away from a rising edge.
Likewise the first APB access that can complete does so at the third rising
edge of ``pclk`` after ``presetn`` rises.

No port accepts a transfer while the logic behind it is in reset. During the
core reset ``in_valid`` is ignored and every ``out_*`` port is 0 from the
first rising edge of ``clk``. During the APB reset ``apb_pready`` is 0, so no
access completes, and the APB side neither sends nor captures anything.

9.4 Each reset alone
--------------------

The effect of each reset on its own is given in the following table.

=================  ==========================================  =========================================
Reset              Returned to reset values                    Kept
=================  ==========================================  =========================================
Core (``rst_n``)   Pipelines and valid flags, energy window    Memory contents (unused for 256 beats),
                   history, sums, frame and offset history,    the core's status snapshot, every APB
                   coefficient register (fit index 0xFFFF),    register and the applied copy
                   pilot grid and slip count, block counter,
                   core copy of the configuration, LOAD's
                   block and count, core side of both
                   handshakes
APB (``presetn``)  Staging registers, CTRL, status copies,     Everything in the core, which runs on
                   APB side of both handshakes, and the        with the configuration it holds
                   applied copy from the fourth cycle
=================  ==========================================  =========================================

From the first rising edge of ``clk`` in a core reset the core requests the
applied copy, and after the reset it runs on the default configuration until
it loads (section 10.2). An APB reset sends nothing by itself. After both
resets the core's request is answered with the applied copy at its defaults,
so LOAD reads a load count of 1 once the status has crossed, or 2 where an
apply was queued behind the transfer for the core's request.

9.5 Minimum reset lengths
-------------------------

A reset must stay asserted until every handshake that it interrupts has
returned to idle on both sides, which takes one handshake round trip. The
domain in reset needs one cycle to drop its signal, the other domain three
cycles to see it through a two-flop synchronizer (two stages and up to one
cycle of phase) and one more to answer, and the answer three cycles of the
first clock to pass back. With T_core = 0.941 ns and T_apb = 5 ns this is

   t_rt = 4 * T_core + 4 * T_apb = 3.76 ns + 20.0 ns = 23.8 ns

for either reset. The minimum lengths are given in the following table,
counted in rising edges of the domain's own clock with the pin low.

===========  ===================  ===================  =========================================
Reset        Round trip           Minimum length       Margin
===========  ===================  ===================  =========================================
``rst_n``    25.3 core cycles     32 core cycles       6.3 ns, more than one ``pclk`` period
``presetn``  4.8 ``pclk`` cycles  8 ``pclk`` cycles    16.2 ns, and covers the clear in cycle 4
===========  ===================  ===================  =========================================

10 Configuration and status crossings
=====================================

10.1 Configuration transfer
---------------------------

APB writes go to the staging registers. Writing 1 to ``CTRL.APPLY`` copies
them into the applied copy, a second register set in the ``pclk`` domain,
and starts a transfer. Only the applied copy ever crosses, and it is frozen
from the start of a transfer until its end, so the core can take it without
a synchronizer on each bit. The request and the acknowledge each pass a
two-flop ``tcpr_sync`` into the other domain, and a transfer follows a
four-phase handshake:

1. The APB side raises the request, with the applied copy frozen.
2. The core sees the request and, in the cycle before its input stage takes
   the first beat of the next block, loads the whole applied copy into its
   core copy. It writes that block's number into LOAD, increments the load
   count, and raises the acknowledge.
3. The APB side sees the acknowledge and drops the request.
4. The core sees the request low and drops the acknowledge. The transfer is
   complete when the APB side sees the acknowledge low.

The applied copy is then free again, and a queued apply starts the next
transfer. The APB side starts a transfer only while its synchronized
acknowledge is low. The block at which a load takes effect depends on the
phase of the two clocks, which is why LOAD records it. The block number
wraps modulo 2^24 and the load count modulo 256. After a core reset the
earliest block that a load can reach is block 1.

The core's units take the loaded values over the next 27 core cycles, the
slicer's reliability table last. The handshake keeps the next load at least
32 core cycles later while 4 T_apb >= 19 T_core, which means a core period
of at most 1.05 ns at T_apb = 5 ns, or ``pclk`` at no more than 224 MHz at
T_core = 0.941 ns. Outside that range a queued apply can mix two
configurations for up to three blocks.

The data paths from the applied copy to the core copy, and from the core's
status snapshot to the APB copies (section 10.4), have no synchronizer. They
are constrained with a datapath-only maximum delay of one core period
(0.941 ns). The request reaches the receiving side through two flip-flops,
so it always trails the data by more than that.

10.2 Core request from its reset
--------------------------------

From the first rising edge of ``clk`` in a core reset the core raises a
request of its own, which crosses through a ``tcpr_sync`` like the others,
and after the reset it runs on the default configuration until it loads.
The APB side answers the request during that reset, once it is out of its
own reset and idle, with a transfer of the applied copy as it stands,
without copying the staging registers, and the core loads it after the
reset, at block 1 or later. A transfer that the core sees after its reset
serves the request too. The core drops its request when it loads. The load
is recorded in LOAD and unlocks the pilot grid like any other. While a
transfer that answers the core is in flight, ``CTRL.APPLY`` reads 1 and a
write of 1 to it is queued, so an apply written during the core reset after
the APB side has taken the request is loaded at a later block than the
applied copy, and LOAD counts both loads.

10.3 Resets during a configuration transfer
-------------------------------------------

A core reset returns the core's side of the handshake to idle and its copy
to the defaults. The APB side carries on. If it had already seen the
acknowledge, it sees it fall and completes the transfer. Otherwise its
request is still high, and the core loads the applied copy after its reset.
Either way the core ends with the applied copy, loaded at a block boundary
after the reset, by the transfer in flight or by one that its own request
starts. A load taken before the reset is lost with it.

An APB reset clears the request at the first rising edge of ``pclk`` in the
reset, but the applied copy keeps its value until the fourth edge and only
then returns to its defaults. A core that has already seen the request can
still load while the dropped request passes its synchronizer, at most about
four core cycles (3.8 ns) after the request falls. That is well inside the
three ``pclk`` periods (15 ns) for which the applied copy is held. Within
the clock range of section 10.1 the core therefore always holds the complete
old or the complete new configuration, and LOAD shows which. After the reset
the applied copy is at its defaults while the core keeps what it had, until
the next ``CTRL.APPLY`` or core reset. The delayed clear does not delay the
release. The applied copy leaves reset with the rest of the APB side, so
that an apply in the first access after the reset is taken.

10.4 Status transfer
--------------------

The core's status is the coefficient register with its fit index, the pilot
slip count and LOAD's block and count. The core loads all of it in one cycle
into a held snapshot, raises its request, and keeps the snapshot unchanged
until the transfer completes. The APB side copies the whole snapshot into
THETA, KAPPA, GAIN, PILOT_SLIPS and LOAD in one ``pclk`` cycle and
acknowledges, and the four phases complete as in section 10.1. The core then
takes the next snapshot at once. A round trip takes about t_rt (24 ns) and a
fit is written every 7.5 ns, so the copies skip fits and their fit index
advances in steps of about three or four.

The snapshot has no reset. A core reset drops the core's request at once and
leaves the snapshot as it is, so a capture that the APB side has already
begun still takes a complete set. The first snapshot after the reset carries
the reset values. An APB reset clears the copies and the APB side of the
handshake, while the core's snapshot stays frozen until the transfer
completes after the reset. The copies are therefore never torn.

11 Clock gating and scan
========================

11.1 Clock gating
-----------------

Every register bank with a load enable is clocked through
``tcpr_clock_gate``, which wraps the ASAP7 integrated clock gate with its
``SE`` pin on ``scan_en``, so that every gated register shifts in ``shift``.
The gated banks are the solver, with one gate for each of the 17 divider
stages, the sums snapshot, the coefficient register, the configuration copies
(staging, applied and core), the rest of the register file and the 25
rotating delay banks of sections 3.2 and 3.4. The rest of the data path is
clocked in every cycle.

The gate of a bank with a reset includes its domain's reset in its enable,
so that the synchronous reset is clocked into the bank. The applied copy's
enable includes the delayed clear of section 10.3 in place of the APB
reset. The core's status snapshot has no reset, and its gate opens only
when a status transfer starts. The solver's working registers (sums
snapshot, held values, determinant, numerators, magnitudes, divider
operands, frame delays, gain, offset and theta) and the divider stages have
no reset. Their gates open on the schedule's tokens or on the divider's
valid bits alone (section 5.6), and each of these registers is written
before it is read. The rotating delay banks all load while the core reset
is asserted (section 3.2).

From release 1.3 the APB side has one register outside this scheme,
``CTRL.ERROR`` (section 16), which holds its value through its own logic on
the ungated ``pclk``, because it is built from a spare flip-flop.

11.2 Scan
---------

Scan inserts 16 chains between ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted at 10 ns on both clocks. The chains are listed in the following
table.

=========  ============  ===================================================
Chains     Clock         Contents
=========  ============  ===================================================
0 to 14    ``core_clk``  Every core scan flip-flop, lengths within one
15         ``apb_clk``   Every APB scan flip-flop
=========  ============  ===================================================

No chain mixes clocks, so no lockup latch is needed. The flip-flops of the
two reset synchronizers are left out, because they have an asynchronous
reset and no scan equivalent. From release 1.3 the flip-flop of
``CTRL.ERROR`` is also outside the chains, because it is a spare
``DFFHQNx1`` without scan (section 16). It can be neither loaded nor
observed by scan, so its set and clear logic and its path into
``apb_prdata[8]`` are not covered by scan patterns. The ``tcpr_sync`` flip-flops are
scanned, and each first stage is followed in its chain by its own second
stage, so its output drives nothing outside the synchronizer and no chain
ends on it. The chains are stitched by location after global placement.
Once the clock tree is built, the core chains are stitched again leaf by
leaf, so that most links join two registers on one leaf net and see no
skew between leaves at hold. The scan-inserted netlist has 15,290 scan
flip-flops, 14,689 of them in the core domain, so chains 0 to 14 hold
979 or 980 and chain 15 holds 601. The core chains set the shift time of
about 9.8 us at 10 ns.

After a shift each scan flip-flop holds the value shifted into it. The
solver's schedule, its coefficient register, the divider's valid pipeline
and the select rings of the rotating delay banks are then arbitrary, and a
division in flight is lost. A ring left with no bit or two bits set writes
no bank or two banks in a cycle. The APB side holds shifted values too, in
its staging registers, the applied copy, the queued apply and, from release
1.3, ``CTRL.ERROR``, which keeps updating from the APB pins during a shift.
A core reset and an APB reset, each of the minimum length of section 9.5,
must therefore follow the last shift before the block is used in ``func``.
The core reset clears the schedule and the valid pipeline and sets each ring
to its first bank, and the APB reset returns every APB register to its
reset value. The
divider stages need no reset because a division writes each stage before its
quotient is read.

12 Floorplan
============

12.1 Outline
------------

The die is a rectangle of 1.6 to 1 with its long side east to west, and the
core sits 1.08 um inside it on every side. The core is sized for 53%
utilization at the start of placement, counting the cells of the
scan-replaced netlist, the taps and the macros. The outline was derived
from the synthesized netlist at five window taps and is fixed from RTL
freeze (section 15), as given in the following table.

=========================================  ================
Item                                       Value
=========================================  ================
Standard cells, 105,296                    13,988.6 um^2
Scan replacement, 15,176 flip-flops        1,106.3 um^2
Taps, 3,647                                106.3 um^2
Macros, 6 x 8.36 x 33.6 um                 1,685.4 um^2
Total at the start of placement            16,886.7 um^2
Core, 521 rows                             226.368 x 140.670 um
Die                                        228.528 x 142.830 um
Utilization at the start of placement      53.03%
=========================================  ================

The plan's estimate of 172 x 108 um rested on about half as many cells, so
it does not hold. The CI floorplan check holds the placed design to 53%
within one percentage point and to the 1.6 ratio within the placement grid,
and the layout checks of ``make signoff`` hold the final layout to the
frozen die, core and rows.

12.2 Macros
-----------

The six macros stand in one row along the north edge, flush with the core,
as three back-to-back pairs whose pin edges face outward. In its own
orientation a macro has all its pins on its west edge (M4), so the west
macro of each pair is placed ``R0`` and the east one ``MY``. Each pin edge
faces a channel of at least 10 um, and the two pin edges that face each
other between the error and energy pairs share one channel of 12.08 um. The
error and energy pairs are centred on the middle third, above the window
sums, and the symbol pair is centred on the east third, beside the final
derotator. A placement keep-out of 2 um surrounds each pair to leave room
for pin access. Logic fills the channels and the rows below. The positions
in the frozen outline are listed in the following table, with the row at
y = 108.144 to 141.744 um.

=================  ===========  ===========  =========
Instance           x (um)       Orientation  Pins face
=================  ===========  ===========  =========
``u_err_ram0``     89.24        ``R0``       west
``u_err_ram1``     97.60        ``MY``       east
``u_nrg_ram0``     118.04       ``R0``       west
``u_nrg_ram1``     126.40       ``MY``       east
``u_sym_ram0``     185.24       ``R0``       west
``u_sym_ram1``     193.60       ``MY``       east
=================  ===========  ===========  =========

12.3 Units and pins
-------------------

No region or fence holds the units, so global placement sets their
positions from the netlist's connections, the pins and the macros. Flat
synthesis keeps a unit's instance name only on its registers, clock gates
and tie cells, so the position of a unit is taken from those cells.

Most of the input stage is placed at the west edge beside the input pins,
and the final derotator fills the east end beside the output pins. Between
them the units do not follow the data from west to east. The product terms
occupy the north-west, up to and under the error macros. The slicer is
placed north of the solver in the middle and east of the die. The energy
window spreads over the west and middle, mostly south of the product terms,
and the window sums sit between the product terms and the solver at
mid-height. The register file, both clock-domain crossings and the pilot
grid sit near the south edge around the APB pins.

The positions in the final database of the closure run (commit 7e84c43,
runs/closure.rst) are listed in the following table, as given by
``make unit-report``. Coordinates are in um from the die's south-west
corner. The box spans the 10th to the 90th percentile of the cell centres
in each direction, and the centroid is their mean. The unnamed logic and
the buffers that the flow adds (100,395 cells) belong to no unit, and the
macros are given in section 12.2. The layout picture of that run colours
the registers by unit, with a key below the die.

=====================  ======  ==========  ===============  ==============  ==============
Unit                   Cells   Area um^2   x, 10% to 90%    y, 10% to 90%   Centroid x, y
=====================  ======  ==========  ===============  ==============  ==============
``u_input_stage``      197     71.8        2.3 to 85.5      3.9 to 76.3     27.7, 49.4
``u_energy_window``    1,898   691.6       13.1 to 141.3    12.0 to 93.6    60.5, 51.3
``u_slicer``           3,528   1,283.1     63.5 to 178.6    29.8 to 123.5   134.3, 79.4
``u_pilot_grid``       69      25.0        42.4 to 91.1     10.1 to 30.9    57.4, 23.9
``u_terms``            2,874   1,047.2     24.5 to 113.7    20.4 to 128.1   70.0, 91.3
``u_window_sums``      352     128.3       41.4 to 108.7    50.6 to 71.7    69.5, 58.5
``u_solver``           3,471   1,263.5     79.7 to 186.4    29.3 to 65.5    129.1, 46.4
``u_final_derotator``  1,850   673.9       125.0 to 224.7   13.6 to 110.0   183.2, 54.0
``u_regfile``          633     226.6       51.5 to 93.9     5.8 to 17.7     71.1, 11.8
``u_cfg_cross``        265     96.5        47.0 to 88.9     6.1 to 23.4     67.8, 18.0
``u_status_cross``     119     43.3        78.8 to 105.1    4.5 to 18.0     93.8, 10.1
``u_core_reset_sync``  5       0.9         115.4 to 117.3   1.8 to 2.0      116.4, 1.9
``u_apb_reset_sync``   5       0.9         68.9 to 70.4     1.2 to 1.8      69.7, 1.5
=====================  ======  ==========  ===============  ==============  ==============

The pin stage places each group in a span of its edge centred on a
position derived from the die, with the pins at least 0.384 um apart. The
spans in the same database are given in the following table.

=====================================  =====  ======  =================================================
Pins                                   Edge   Layers  Position
=====================================  =====  ======  =================================================
``in_*``                               west   M4, M6  y = 63.5 to 79.2 um, centred on the edge
``out_*``                              east   M4, M6  y = 61.6 to 81.2 um, centred on the edge
``apb_*``, ``presetn``                 south  M5      x = 54.3 to 91.9 um, centred at 0.32 of the width
``pclk``                               south  M5      x = 95.1 um, 22 um east of the APB centre
``clk``                                south  M5      x = 114.3 um, the middle of the edge
``rst_n``, ``test_mode``, ``scan_en``  south  M5      x = 117.6 to 118.4 um, 4 um east of ``clk``
``scan_in*``, ``scan_out*``            south  M5      x = 148.3 to 160.2 um, near 0.68 of the width
=====================================  =====  ======  =================================================

13 Power and routing
====================

13.1 Power grid
---------------

The standard cells are fed by M1 and M2 rails along every row. Straps run on
M8 (east to west) and M9 (north to south), and the block's supply pins are on
M9. Via stacks join the M2 rails to the M8 straps. Each macro's M4 supply
pins are joined by M5 straps over the macro, which reach M8 through stacks of
their own. Every stack that passes M7, over logic or over a macro, is placed
off the reserved tracks of section 13.3. The strap widths and pitches are set
by the drop analysis, and the share f of M7 that the grid takes follows from
them.

The static IR drop is at most 3% of the supply on each rail, 18.9 mV at
0.63 V on VDD and on VSS separately, fed from the block's M9 pins. The power
comes from the activity of the workload run, with 4 mW added to what the
Liberty gives for each SRAM macro. The macro Liberty is typical only, so
drop figures that rest on it are estimates.

13.2 Threshold voltages
-----------------------

Synthesis maps to RVT and LVT cells. SLVT cells are used only where timing
repair needs them, and they are at most 32% of the cells of the final
netlist, counted by instance with taps and fillers left out.

13.3 Routing layers and the M7 reserve
--------------------------------------

Signals are routed on M1 to M7, and M8 and M9 carry power only. The chip's
routes cross the block north to south on a third of the M7 tracks. They need
the same tracks free over the full height, because they cannot change track
over the block, where M6 is the block's own and M8 is power. A fixed third
of the M7 tracks is therefore reserved from edge to edge. The die is divided
into periods of 9.6 um from its west edge, the pitch of the M9 straps, and
the first 50 of the 150 M7 tracks of each period are reserved. The reserved
tracks are covered by routing obstructions from the south edge to the north
edge from the grid stage on, and every power via stack is placed off them.
The reserve built this way holds 33.6% of the M7 tracks.

A per-region share of two-thirds alone does not keep any track free.
Three tracks and three regions stacked north to south show why. If the
north region uses tracks 1 and 2, the middle one tracks 2 and 3 and the
south one tracks 1 and 3, every region is at two-thirds, yet no track is
free from edge to edge.

The global router sees the reserve directly, as obstructions, so its M7
capacity is not reduced again. The grid's via stacks take a further share f
of the M7 tracks, which leaves 2/3 - f of all tracks to the block's signals.
In the final database of the last signed-off run (commit 3f28569), 363 of
the 3,571 tracks carry a grid shape somewhere in the block, so f is 10.2%.
Within a region the grid takes 3.0% to 5.8% of the tracks over the logic
(6 of 156 in most) and at most 26.3% (41 of 156) over the macros. The plan's
reduction r = 1 - (2/3 - f) / (1 - f) applies only to a router that does not
see the reserve, and is not used.

The routed database is checked by a per-region report of M7 track use. The
core is divided into regions of 10 x 10 um from its south-west corner, the
last column and row taking the remainder. In each region a track counts as
used where any M7 shape of the block overlaps it, grid and signal shapes
together, and at most two-thirds of the tracks may be used. The report also
fails if any shape lies on a reserved track anywhere in the block.

14 Sign-off
===========

14.1 Sign-off command
---------------------

Sign-off is the ``signoff`` command with ``signoff/tramore_cpr.toml``, which
includes the locked ``signoff/tramore_cpr.limits.toml``. There is one level,
``tramore_cpr``. Timing is checked in ``func`` and ``shift`` at SS, 0.63 V,
100 C with 5% OCV, and hold also at FF, with extracted parasitics. The
design is signed off when one ``make signoff`` run from a clean checkout
gives SIGNOFF PASS and the project's own checks of section 14.3 pass. Until
then each miss stands in ``signoff/pending`` with its figure.

14.2 Testbench
--------------

The self-checking testbench compares every output beat and every register
read bit-exactly with the model, and checks in every run that each beat
leaves exactly LATENCY cycles after it entered. Each run prints
``FIGURE latency_cycles``, and the workload run also prints
``FIGURE symbols_per_cycle``. The command takes them as
``bench_max_latency_cycles``, at most 300 over all runs, and
``bench_symbols_per_cycle``, at least 4.0. The runs are listed in the
following table.

===============  ============================================================
Run              Traffic and checks
===============  ============================================================
``workload``     Sustained 16QAM with pilots and a known nonlinear
                 coefficient, fitted kappa and gain within tolerance of their
                 true values, activity for power
``drift``        Laser phase drifting over half a turn, so the frame moves
                 often, then a full window of invalid beats and more traffic,
                 which shows any residue left in the sums
``wrap``         Frequency offset that wraps the offset history within the run
``singular``     kappa fitted on 16QAM, then a window of constant energy,
                 an empty window, and near-singular windows that saturate
                 kappa at both ends
``fullscale``    Full-scale symbols, pilots at s = 63, E near 127, amplitudes
                 near 180, with frame drift
``pilots``       Pilot phase offset after reset and injected off-grid
                 pilots, PILOT_SLIPS read over APB
``config``       Apply in mid-traffic and twice in quick succession, LOAD read
                 and the output checked from that block on
``core_reset``   Core reset alone in mid-traffic, during a table rewrite and in
                 each cycle of a transfer, beat in the first cycle after
``apb_reset``    APB reset alone in mid-traffic and in each cycle of a
                 transfer, access in the first cycle after
``both_resets``  Both resets together at their minimum lengths from a random
                 start state
``gaps``         Bursts of invalid beats between valid ones
``error_flag``   From release 1.3, register traffic only: every error kind
                 setting ``CTRL.ERROR``, writes of CTRL that clear and keep
                 it, an error and a clear back to back in both orders, CTRL
                 written with bits 0 and 8 after an apply, core resets that
                 keep it and an APB reset that clears it
===============  ============================================================

From release 1.3 every run reads its cases from the copy of the sources
that carries the change (section 16.1), and the ``config`` run expects
CTRL = 0x100 where it read 0x000 before, at its read of CTRL that follows
six accesses with an error and a write of CTRL with bit 8 = 0.

Every reset in these runs is applied at its minimum length of section 9.5.
Sign-off repeats every run on the synthesized and final netlists from random
start states.

14.3 Project checks
-------------------

The checks that the command does not make are the project's own scripts,
listed in the following table.

====================================  ========================================  ================
Check                                 Passes when                               Runs in
====================================  ========================================  ================
Scan flush                            A pattern shifts through every chain in   ``make signoff``
                                      ``shift`` and arrives intact
Four-state reset simulation (Icarus)  No output but ``scan_out`` is unknown     ``make signoff``
                                      after both resets at minimum length,
                                      with clock gates that give no edge
                                      before their enable is known
Vt mix                                SLVT at most 32% of cells (13.2)          ``make signoff``
Outline and utilization               Section 12.1 holds on the final layout    ``make signoff``
M7 report                             Section 13.3 holds on the routed          ``make signoff``
                                      database
Unit report                           Every unit has placed cells, and every    ``make signoff``
                                      unit name is known (12.3)
Hand-off views                        LEF, SDC and Liberty agree with the       ``make signoff``
                                      database and a flat timing (views
                                      check)
Scan entry                            After a random shift into every chain     ``make signoff``
                                      and both resets at minimum length, the
                                      workload matches the model (11.2)
Spare check                           Every spare in place, unused ones on      ``make signoff``
                                      their tie nets, those in use on design
                                      nets (16.3)
Base check                            The base's final database, DEF and        ``make signoff``
                                      netlist equal release 1.2's (16.3)
Mutant proofs                         Each surviving mutant changes no output   ``make
                                      (SBY)                                     mutant-proofs``
Floorplan and scan settings           Utilization, keep-outs, pin sides,        CI
                                      macro orientation, chains and routing
                                      layers as in sections 11 to 13, on the
                                      placed database
====================================  ========================================  ================

CI runs ``signoff run signoff/tramore_cpr_eco.toml --only
lock,design,bench,coverage,mutants`` on the patched copy of release 1.3. It also runs the flow through global placement, which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply, then ``signoff run --early`` on the placed
database and the floorplan and scan settings check. ``make signoff`` runs the
whole flow to GDS, the command with ``--record`` and every check above, each
to its verdict whatever the others gave. It ends with ``make bad-inputs``,
which requires each project check to fail on a faulty copy of its input: a
final database with every RVT cell made SLVT, the die one site wider and a
supply wire over the M7 reserve, two copies of the final netlist with
chain 5 cut, once tied low and once crossed into chain 6, the scan entry
run with a core reset of 6 cycles, and a copy of the base's netlist with
one line added. ``make slack-compare`` reports every endpoint whose slack
moved against the base, and ``make eco-masks`` the masks that the change's
nets use.

15 RTL freeze
=============

The RTL is frozen at commit da4159e, the last change to ``rtl/`` and
``macros/``, with WINDOW_TAPS = 5. The first full passes to GDS called for
no RTL change. Their misses (broken logic from placement, unbuffered ports,
a hold miss, M6 width and slew faults) were all fixed in the flow, and the
scan and crossing rules of section 11 are met by the stitching. The
testbench covers 99.8% of the lines and 98.8% of the branches of this RTL,
in the sign-off run of commit 7c74629. The project excludes nothing, and
the command leaves out only 6 points in constant functions or in code
that constants switch off. The outline of
section 12.1 is fixed from the same commit as the RTL.

After the freeze, an RTL change needs a reason from a report, a review or a
failing test. The reason is given in the commit message and in the run
record that follows it, and the outline, the test cases and the coverage
figures are derived again from the changed RTL.

Release 1.2 changes the RTL for power, for the reason that release 1.1's
power report gives (Power: releases 1.0 to 1.2, sections 1.3 and 4): the
divider's stages are clocked by a valid bit (section 5.6) and the three
long delay lines are rotating banks (sections 3.2 and 3.4). The change was
reviewed before it was committed (Tramore-CPR design review, section 2).
The function and the latency are unchanged, and the test cases are those
of the first freeze. The bench covers 99.8% of the lines (1,143 of 1,145)
and 98.9% of the branches (347 of 351) of the changed RTL, with the same
points missed as before, and the outline of section 12.1 still holds the
netlist at 54% utilization after placement. The RTL is frozen again at the
commit that carries the change.

Release 1.3 leaves the frozen RTL as it is and carries its change,
``CTRL.ERROR``, as a patch that is applied to a copy (section 16), for the
reason that the change is made in the metal layers on release 1.2's
layout. The bench covers 100% of the lines (1,153) and 99.2% of the
branches (352 of 355) of the patched RTL, every line and branch of the
change among them. Three of the four branches missed before are still
missed, and the unaligned access is now reached.

16 Release 1.3 metal-only change
================================

16.1 Function
-------------

Release 1.3 adds ``CTRL.ERROR`` (bit 8 of CTRL), a sticky record of APB
errors, described with the register map in the interface document
(Tramore-CPR ports and registers, sections 2 and 5). ``apb_pwdata[8]``
becomes a read input. Nothing else in the function changes.

The change is made in the metal layers alone, on the spare cells that
release 1.1 placed (section 12 and the integration notes, section 14). The
sources of release 1.2 stay frozen, so that the flow still builds release
1.2's layout from them. The RTL change and the matching changes of the
model, the bench and the case generator are patches in ``eco/``, which
``make eco-source`` applies to a copy of the sources. The cases of the
copy are generated again by its own model.

16.2 Logic
----------

The flag is a ``pclk`` register with a synchronous clear by the APB reset.
Its next value is

   ERROR' = (psel & penable & apb_rst_n & pslverr) | (ERROR & ~clear & apb_rst_n)

   clear  = psel & penable & pwrite & apb_rst_n & aligned & (word = CTRL) & pwdata[8]

where ``pslverr`` is the registered error response of the access in
progress, and read data bit 8 takes ``ERROR`` on a read of CTRL. The gates
are taken from two spare groups, listed in the following table with what
each computes.

==============  =========  ==========================================================
Spare           Cell       Function
==============  =========  ==========================================================
buf_a           BUFx2      ``apb_pwdata[8]``, first delay stage
buf_a (read)    BUFx2      ``apb_pwdata[8]``, second delay stage
mux_inv (read)  INVx1      ``apb_pwdata[8]``, third delay stage, inverted
inv_b (read)    INVx2      ``apb_pwdata[8]``, fourth delay stage
mux_inv         INVx1      ``apb_psel``, first delay stage, inverted
inv_s           INVx2      ``apb_psel``, second delay stage (SLVT)
buf_s (read)    BUFx4      ``apb_psel``, third delay stage (SLVT)
nand2           NAND2x1    not (``apb_pwdata[8]`` and the aligned write access)
inv_a           INVx1      ERROR from the flip-flop's inverted output
oai21           OAI21x1    not (ERROR and not clear), with the CTRL decode
inv_b           INVx2      ERROR and not clear
nor2            NOR2x1     ``apb_penable``, the reset and the registered error together
mux_and         AO22x1     next value of ERROR, with ``apb_psel`` and the reset
flop            DFFHQNx1   ERROR, inverted, on an ungated ``pclk`` leaf
nor2 (read)     NOR2x1     ERROR on a read of CTRL
aoi21 (read)    AOI21x1    read data bit 8, inverted, with the read enable
inv_a (read)    INVx1      read data bit 8 into the register of ``apb_prdata[8]``
==============  =========  ==========================================================

The ungated ``pclk`` leaves arrive about 33 ps after the mean clock arrival
from which the APB input budgets count (section 9.2), so ``apb_pwdata[8]``
and ``apb_psel`` pass delay stages before the flag's logic, for hold at FF,
as the other APB inputs pass hold buffers placed by the flow.

16.3 Layout
-----------

The base is release 1.2's final layout, rebuilt by the frozen flow and
required to equal the release's byte for byte (database, DEF and netlist).
``eco/error_flag.tcl`` chooses the spare group nearest the mean of the
``apb_pwdata[8]`` pin and the gates that drive the flag's inputs, and for
the read logic the group nearest read data bit 8's register. The flip-flop
joins the ungated ``pclk`` leaf whose buffer is nearest. No cell is added,
removed, moved or resized. The spares in use leave their tie nets, and
every net whose pins change is routed again by ``eco/route_patch.tcl`` on
M2 to M5, in a session in which every other net is held as fixed wiring.
The router checks corner spacing only between regular wires, so each
round is checked with every wire regular, in a box around the routed nets,
against the base in the same box, and a held net in a new marker stays
regular, with its wires, in the next round, at most six rounds. A net that
is routed or kept regular may have no wire on V5 or above. V5 and the
layers from M6 up are unchanged. The change has its own sign-off
configuration, which includes the same limits and holds all of this by its
frozen table against the base.
