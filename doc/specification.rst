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
S0 .. S4, NP, SA            32     see 4.4   modular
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

WINDOW_TAPS is set in ``tcpr_pkg`` to an odd value from 5 to 13. It changes
the area and nothing else.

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

6 Final derotator and outputs
=============================

The final derotator takes each symbol of block b from the symbol delay, with
its E(k) from the energy pair, and derotates it by C(b + 15) with the
formulas of section 3.3. The result is the output symbol.

The outputs of beat n appear at the output port LATENCY core cycles after
the beat was on the input port, for every beat, valid or not. ``out_valid``
is ``in_valid`` delayed and ``out_pilot`` is the registered pilot flag
delayed, so both are 0 for an invalid beat. The data of an invalid beat is 0.
``out_block`` is 1 on the output of each beat 8b and 0 otherwise, and
``out_gain`` holds the gain of C(b + 15) for the 8 outputs of block b. Before
the output of beat 0, ``out_valid``, ``out_block``, ``out_pilot``,
``out_data`` and ``out_gain`` are 0.

LATENCY is fixed by the pipeline and is given in section 7. It must not
exceed 300 cycles.

7 Latency
=========

The latency table is filled in from the RTL.

8 Memories
==========

The six SRAMs are ``fakeregfile_128x64`` macros, two-port with 128 words of
64 bits, one read and one write a cycle, and read data one cycle after
``rclk``. Each pair forms one 256-word circular buffer that is written with
one word each cycle, at word address n mod 256 for beat n. Within a pair the
macro is chosen by the low bit of the word address and the macro address is
the upper seven bits. No macro is read at the address written in the same
cycle. Lane l occupies bits [16l + 15 : 16l] of a word.

===========  =============================  ===================================
Pair         Instances                      Lane field (16 bits)
===========  =============================  ===================================
Symbol       ``u_sym_ram0``, ``u_sym_ram1``  I [7:0], Q [15:8]
Energy       ``u_nrg_ram0``, ``u_nrg_ram1``  E [6:0], pilot [7], a [15:8]
Error        ``u_err_ram0``, ``u_err_ram1``  e [9:0], s [15:10]
===========  =============================  ===================================

The departing word of the energy and error pairs is read in the cycle before
its address is written again. For the first 256 beats after the core reset
the memories hold no valid words and the departing terms are taken as zero.
The energy pair is read twice a cycle: the departing word, and E(k) for the
final derotator at a delay that differs from 256 by an odd number of beats,
so the two reads always fall in different macros.
