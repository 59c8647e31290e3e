Burst equalizer specification
=============================

The burst equalizer equalizes the GSM/EDGE uplink of up to 32 carriers for a
base-station baseband chip in IHP SG13G2. It takes two-branch baseband
samples from the front end, estimates the channel of each normal burst from
its midamble, designs and applies a two-branch prefilter, and runs an
8-state delayed-decision-feedback sequence estimator (DDFSE) on 8PSK that
writes max-log soft bits for the channel decoder. The downlink modulator's
72-bit transmit bus passes through the block in its own clock domain. The
block is one flat level, ``burst_equalizer``, with eight single-port 512x32
SRAMs. What is seen at the ports and registers is given in the Burst
equalizer interface.

Units and pipeline
------------------

Bursts flow through a pipeline of tasks. Each unit works on one burst at a
time and hands a descriptor to the next. Results that a later unit needs
travel with the burst, in a descriptor or in the header of the burst's
combined slot, never in registers that the next burst overwrites.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - cells
     - cycles a burst
   * - intake
     - intake
     - framing checks, derotation, slot allocation, writes both branches
     - 7,888
     - 156
   * - channel estimator
     - channel_estimator
     - timing search, least-squares estimate of 7 taps per branch, noise power
     - 6,035
     - 1,073 (1,378 at most)
   * - prefilter design
     - prefilter_design
     - fixed-point Levinson-type recursion, once for each half
     - 15,109
     - 1,445
   * - prefilter
     - prefilter
     - applies each half's feedforward filters, sums the branches, writes both halves and the header
     - 12,720
     - 1,523 (1,679 at most)
   * - trellis
     - trellis_engine, branch_metric, add_compare_select, soft_decision
     - DDFSE over both halves, soft bits
     - 23,932
     - 1,940
   * - soft output
     - soft_output
     - reads the soft-bit SRAMs, streams 64-bit words with tags
     - 1,113
     - 44
   * - ring
     - ring_node, ring_bridge
     - ring protocol, command and reply FIFOs, registers, table access
     - 1,719
     - 
   * - transmit pipe
     - transmit_pipe
     - two register stages of the 72-bit bus
     - 144
     - 
   * - wrappers
     - sram_512x32, clock_gate, synchronizer, reset_synchronizer
     - kit cells and macros behind project modules
     - 1,128
     - 

Cells are counted by unit with the hierarchy kept and without buffers
(``make count UNITS=4`` on commit f971786); the wrappers' figure
includes the eight SRAMs. Cycles are those of one burst with every memory
request granted. In parentheses are the most that the unit's memory
conflicts allow while the intake writes at most one burst into the bank
that the unit reads during its run, as at one normal burst every 2,048
cycles. Sample input at full rate, malformed runs included, delays the
estimator and the prefilter on the bank being written, and the bursts
behind them, for as long as it lasts. No accepted burst is lost.

Burst geometry
~~~~~~~~~~~~~~

Symbol positions *p* count the 148 symbols of a normal burst from 0. Tail
symbols are 0 to 2 and 145 to 147, the left data symbols 3 to 60, the
training sequence 61 to 86, and the right data symbols 87 to 144. Sample
*k* of a burst (0 to 155) nominally holds symbol *k* - 4. The channel
estimator finds the offset *d* (-4 to +4) at which sample *p* + 4 + *d*
holds symbol *p* through tap 0 of its channel estimate.

The right half is equalized forward from the training sequence. The left
half is equalized on the conjugate time-reversed problem: symbol *p* of the
left half becomes position 147 - *p* of a mirrored burst, whose symbols
are the conjugates of the originals. Training symbols are real, so the
mirrored training sequence is the original one reversed, and it sits on
positions 61 to 86 again. Both halves therefore have the same geometry, and
the trellis runs the same 61 steps (positions 87 to 147) on each. An 8PSK
symbol index *l* becomes (8 - *l*) mod 8 under conjugation.

Memories
--------

All eight SRAMs are RM_IHPSG13_1P_512x32_c2_bm_bist on clk_eq, behind
``sram_512x32``, with A_DLY tied high and the BIST inputs held inactive.
Read data is captured in a flop beside the macro, so a read requested in
cycle *t* is seen by the requester in cycle *t* + 2.

.. list-table::
   :header-rows: 1

   * - instance
     - contents
     - writer
     - readers
   * - u_buffer0, u_buffer1
     - branch 0 samples, slots 0 to 2 and 3 to 5
     - intake
     - estimator, prefilter
   * - u_buffer2, u_buffer3
     - branch 1 samples, slots 0 to 2 and 3 to 5
     - intake
     - estimator, prefilter
   * - u_inverse
     - inverses, training sequences, training-sequence map
     - ring
     - estimator, ring
   * - u_combined
     - 3 slots of 168 words: header and both filtered halves
     - prefilter
     - trellis
   * - u_soft0, u_soft1
     - 11 slots of 44 words: bytes 0 to 3 and 4 to 7 of every soft-bit word
     - trellis
     - soft output

Burst buffers
~~~~~~~~~~~~~

A burst occupies one of six slots. Slots 0 to 2 are bank 0 (u_buffer0 for
branch 0, u_buffer2 for branch 1) and slots 3 to 5 are bank 1 (u_buffer1
and u_buffer3). Sample *k* of slot *s* is at address 160 (*s* mod 3) + *k*
in both macros of its bank, as {Q[15:0], I[15:0]} after derotation. Both
macros of a bank are always accessed together at one address, so a bank
behaves as one 64-bit memory with branch 1 in the upper half.

Derotation multiplies sample *k* by e^(-j3πk/8). The phase index 3*k* mod 16
selects a multiple of π/8. The quarter turn is exact, and each output is the
exact sum i·cos + q·sin or q·cos - i·sin with the Q1.14 constants cos(π/8),
sin(π/8) and cos(π/4) (15137, 6270 and 11585, or 16384 and 0 for quarter
turns), rounded once to the nearest integer with halves away from zero and
saturated to 16 bits. The intake derotates in four pipeline stages, so a
buffer write follows its sample by four cycles.

The phase index is split as 3*k* mod 16 = 4*Q* + *r* with the rest *r*
from -1 to 2. Stage 1 registers the sample. Stage 2 applies the quarter
turn *Q* by swapping I and Q and complementing, which gives the components
(*u*, *v*), and forms a = *u* and b = *v*, or a = *u* + *v* and b = *v* - *u*
at rest 2, or b = -*v* at rest -1. A negated component is held as its
complement, and the missing +1 is added back in stage 3. Stage 3 computes
own·K1 + other·K2 for each output, with own = a and other = b for the real
part and own = b and other = -a for the imaginary part, and (K1, K2) equal
to (16384, 0) at rest 0, (15137, 6270) at rest ±1 and (11585, 0) at
rest 2. Rest -1 is thus computed as rest 1 of (*u*, -*v*), and stage 4
negates its imaginary part after rounding, which is exact because
rounding is symmetric. Stage 4 also rounds and saturates.

Stage 3 adds the signed digits of the constants as the rows of one
carry-save tree per output:

- 15137 = 2^14 - 2^10 - 2^8 + 2^5 + 1
- 11585 = 2^14 - 2^12 - 2^9 - 2^8 + 2^6 + 1
- 6270 = 2^13 - 2^11 + 2^7 - 2

Rest 2 leaves the other component unused, so the row of -2^12 in 11585
also carries a digit of 6270 at odd rests, and each tree has nine digit
rows. A row holds its component with the sign bit inverted, which is the
component plus 2^(w-1) for a row of width *w*, so that no row needs sign
extension. A bias adds back -2^(w-1) for every row, the +1 of every
negated row and the +1 owed by each complemented component, and depends
only on the phase. Its bits 0 to 13 fill the empty bits below the row of
2^14, its bits 17 to 30 those above the row of 2^0, and its bits 14 to 16
form a short tenth row. Before rounding, bits 0 to 12 of the tree's two outputs
only give their carry into bit 13 and whether their sum is zero. The zero
test needs no carry chain, because two words sum to 0 modulo 2^n exactly
when in each bit the exclusive or of the two bits equals the or of the two
bits below.

The word widths follow from the whole input range. Every component held
by stage 2, complemented or not, lies in [-32768, 32767], so a and b lie in
[-65536, 65534] and take 17 bits, and at an odd rest they are single
components of 16 bits. The exact sum is at most 32768 (15137 + 6270) =
701,464,576 in magnitude at an odd rest, 65536 · 11585 = 759,234,560 at
rest 2 and 2^29 at rest 0, all below 2^30, so the tree works modulo 2^31
and its 31-bit result is exact. Bits 14 to 30 of the result hold the
rounded value before saturation, whose magnitude is at most 46,340.

.. list-table:: Derotation words
   :header-rows: 1

   * - Word
     - Stage
     - Bits
     - Range
   * - a, b
     - 2
     - 17
     - [-65536, 65534], or 16 bits at an odd rest
   * - Rows of own
     - 3
     - 17
     - component plus 2^16
   * - Rows of other
     - 3
     - 16
     - component plus 2^15, odd rests only
   * - Tree sum
     - 3
     - 31
     - magnitude below 2^30
   * - Rounded value
     - 3 and 4
     - 17
     - magnitude at most 46,340 before saturation

A new burst takes the lowest free slot in the bank that the previous burst
did not use, or else the lowest free slot in the other bank. A
sample_first inside a burst reuses that burst's slot. Consecutive bursts
therefore sit in different banks. The estimator works two bursts ahead of
the prefilter, so in steady state both read one bank, and the prefilter's
reads win there (Burst equalizer interface, Memory access outcomes).
Samples without sample_first outside a burst count once for each run, and
only a sample_first ends a run. A sample with both flags inside a burst
counts two drops, in consecutive cycles.

Table memory
~~~~~~~~~~~~

The least-squares inverse of training sequence *t* maps the 16 derotated
observations at positions 69 to 84 (samples 73 + *d* to 88 + *d*) to the 7
taps. Coefficient *P[j][m]* (tap *j*, observation *m*) is at address
56 *t* + 8 *j* + *m* / 2, in bits [15:0] for even *m* and [31:16] for odd
*m*, as a signed 16-bit value scaled by 2^17. Any 16-bit value is accepted,
so a table loaded over the ring need not be an exact inverse. Words 448 to
455 hold the training sequences and 456 to 487 the training-sequence map
(Burst equalizer interface, Tables). ``model/tables.py`` computes the
inverses from the training sequences.

Combined memory
~~~~~~~~~~~~~~~

Slot *c* (0 to 2) starts at address 168 *c*.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0 to 6
     - right-half channel g[0] to g[6], {Q[15:0], I[15:0]}
   * - 7 to 13
     - left-half channel g[0] to g[6]
   * - 14
     - soft-bit scale: right half [15:0], left half [31:16], unsigned
   * - 15
     - the 26 training bits of the burst, bit *i* in [*i*]
   * - 16 to 76
     - right-half samples y at positions 87 to 147, {Q[15:0], I[15:0]}
   * - 77 to 137
     - left-half samples of the mirrored burst at positions 87 to 147
   * - 138 to 167
     - unused

The prefilter scales each half so that the energy Σ|g[j]|² of its channel
lies in [2^20, 2^22), and saturates y and g to ±8191.

Soft-bit memories
~~~~~~~~~~~~~~~~~

Soft slot *s* (0 to 10) starts at address 44 *s*. Soft bit *b* of a burst
(0 to 347, in burst order) is in u_soft0 when (*b* / 4) is even and in
u_soft1 when it is odd, at word 44 *s* + *b* / 8, bits [8(*b* mod 4)+7 : 8(*b* mod 4)].
The soft output then reads word *w* of both memories for soft-bit word
*w*, with u_soft0 in [31:0] and u_soft1 in [63:32]. The trellis writes each
byte alone, with the bit mask. Word 44 *s* + 43 of u_soft1 is never written,
and the soft output sends zeros in its place.

Datapath rules
--------------

Channel estimate
~~~~~~~~~~~~~~~~

The estimator reads the training-sequence map word for the burst's carrier
and timeslot, then the burst's training bits. With x(*p*) = +1 for training
bit 1 and -1 for bit 0 at position *p*, and r_b(*k*) the derotated sample *k*
of branch *b*, the correlation of tap *j* at offset *d* is

    c_b[j] = Σ_{m=0..15} x(69 + m - j) r_b(73 + d + m)

for I and Q separately. It is exact, and never exceeds 2^19 in magnitude.
The search energy of an offset is

    E(d) = Σ_b Σ_j (⌊(Re c_b[j] + 16) / 32⌋² + ⌊(Im c_b[j] + 16) / 32⌋²)

and the offset with the largest E(d) is kept, the lower offset winning a
tie. The rounded correlation always fits 16 bits, and E(d) is below 2^33.

At the kept offset the taps are

    h_b[j] = sat16(⌊(Σ_m P[j][m] r_b(73 + d + m) + 2^16) / 2^17⌋)

for I and Q separately, so halves round towards +∞. The noise power uses
the 32 residuals e = r_b(73 + d + m) - Σ_j x(69 + m - j) h_b[j] of both
branches:

    noise = min(65535, ⌊Σ (Re(e)² + Im(e)²) / 2^13⌋)

that is the mean of |e|² divided by 2^8. A residual beyond 16 bits already
saturates the noise, so the estimator clips residuals to 16 bits before
squaring.

The search slides a window of seven lags along the burst. Lag *k* = *d* + *j*
enters with its full correlation six offsets before *d* = -4 at the
earliest, and at each later offset it gains the sample that enters the
window and loses the one that leaves. The estimator therefore reads samples
63 to 92 in 15 passes of 16, one lag a pass. Pass *p* (0 to 14) reads
samples 63 + *p* to 78 + *p*, the highest first and the lowest last, and
sums the correlation of lag *p* - 4 over them. Each part of each branch
keeps its lags in a chain of seven 21-bit registers in tap order. In every
pass after the first, each chain turns its leaving lag to the tail, slides
the six lags that stay by the highest sample of the pass and the lowest
sample of the previous pass, and at the last read drops the leaving lag for
the new one. From pass 6 on, the chains then hold the correlations of
offset *p* - 10.

One 16 x 16 multiplier with a 36-bit accumulator carries every product: the
28 squares of each offset's energy, the 448 products of the taps (one
coefficient by one part of one sample a cycle, the 16 observations of a tap,
part and branch in a row) and the 4 squares of each observation's
residuals. A slide takes one part a cycle and its lag two squares, so every
pass after the first reads at most every other cycle. Each tap product
reads its sample and its inverse word again. The noise pass reads the 16
observations once more.

The words are sized for any samples and any table contents. A least-squares
sum has 16 products of at most 2^30 in magnitude, so it lies within ±2^34
and fits the 36-bit accumulator. The 32 squares of the noise sum reach at
most 2^35, which the accumulator holds unsigned, and any sum of 2^29 or
more saturates the noise. A residual before clipping is at most
2^15 + 7 · 2^15 = 2^18 in magnitude, within the 21-bit running sums that
also hold the correlations.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - burst-buffer reads
     - table reads
   * - map and training words
     - 5
     - 0
     - 2
   * - search
     - 474
     - 240
     - 0
   * - least-squares taps
     - 455
     - 448
     - 448
   * - noise power
     - 138
     - 16
     - 0
   * - estimate held, taken at once
     - 1
     - 0
     - 0
   * - burst
     - 1,073
     - 704
     - 450

The cycles hold when both memories grant every request and the estimate is
taken as soon as it is valid. estimate_valid then rises 1,072 cycles after
the descriptor is taken. A beat that needs both memories waits until both
grant it in one cycle, so a lost grant on one memory costs a repeated read
on the other. The estimator loses every conflict (Burst equalizer
interface, Memory access outcomes), and each lost grant costs it one cycle.
With at most one burst written into its bank during the run (Units and
pipeline), the intake writes there at most 156 samples and the prefilter
reads at most 136. At the rated clocks a ring command takes a frame of at
least 8 clk_ring cycles, so at most 13 table commands fall within the 450
cycles that read the table. A burst then takes at most
1,073 + 156 + 136 + 13 = 1,378 cycles in the estimator, within the stage
limit of 1,800.

Prefilter design
~~~~~~~~~~~~~~~~

The prefilter is the MMSE feedforward filter of a decision-feedback
equalizer, found by linear prediction on the channel autocorrelation. The
mirrored channel of the left half has the same autocorrelation as the
channel itself, so the prediction-error filter and the overall channel g
are computed once for each burst. Only the feedforward filters and the
soft-bit scale differ between the halves. All arithmetic is on integers.
round(x / 2^s) means floor((x + 2^(s-1)) / 2^s), and a saturation to n
bits clamps to the two's-complement range.

Autocorrelation. For lags *k* = 0 to 6,
φ[k] = Σ_b Σ_j h_b[j+k] conj(h_b[j]), exact. The loaded power is
P = φ[0] + 2^8 noise. With n = max(0, bitlen(P) - 17), the recursion uses
φ_n[k] = floor(φ[k] / 2^n) and P_n = floor(P / 2^n).

Recursion. The prediction-error filter a[0..8] has a[0] = 2^15 and the
other coefficients in Q2.15, 18 bits. E starts at max(1, 2^15 P_n). For
order *m* = 1 to 8:

- num = Σ_{i=0}^{m-1} a[i] φ_n[m-i], with φ_n[k] = 0 for k > 6.
- k_m takes, for each of its real and imaginary parts, -sign(num) (2^15 - 1)
  when |num| ≥ E, and -sign(num) floor(2^15 |num| / E) otherwise.
- a[i] becomes a[i] + round(k_m conj(a[m-i]) / 2^15), saturated to 18 bits,
  for *i* = 1 to *m* - 1, all from the values before the order, and
  a[m] = k_m.
- E = Re(2^15 P_n + Σ_{i=1}^{min(m,6)} a[i] conj(φ_n[i])), clamped to
  1 to 2^33 - 1.

Overall channel. G[t] = Σ_{i=0}^{6-t} conj(a[i]) φ_n[t+i] for *t* = 0 to
6, with the unloaded φ_n[0]. The energy is taken on
g'[t] = round(G[t] / 2^15) saturated to 18 bits:
S0 = floor((bitlen(Σ |g'[t]|²) - 21) / 2), which brings the energy into
[2^20, 2^22). The header channel of both halves is
g[t] = round(G[t] / 2^(15+S0)), limited to ±8191.

Feedforward filters. Each branch of each half has 12 coefficients, 8 bits
per part, limited to ±127. With e = max(0, floor((16 + n + bitlen(E)) / 2) - 7)
after order 8, p_b[j] = Σ_i a[i] u_b[j-i] for *j* = 0 to 11 (all *i* with
0 ≤ j - i ≤ 6), where u_b is h_b in the right half and the mirrored
channel u_b[j] = conj(h_b[6-j]) in the left half, and each coefficient is
round(p_b[j] / 2^e) limited to ±127 (no rounding when e = 0). Coefficient
*j* of the right half is the conjugate of that value, and of the left half
the value itself. Taps of a · h beyond the twelfth add only precursors, so
g stays exact for the unquantized filter.

Output shift and scale. T = 15 - e + n + S0, clamped to -14 to 30, for
both halves. With F the sum of |coefficient|² over both branches of a
half and M = noise · floor(F / 8), the soft-bit scale of the half is
min(65535, floor(2^(15+2T) / M)), and 65535 when M = 0. This is
2^26 / σ_y², with σ_y² = 2^8 noise F / 4^T the noise power of y.

Datapath. Every sum runs through one pipeline: operands, with the second
factor already recoded into nine radix-4 Booth digits, two 18 x 18 products
(each as two parts, of digits 0 to 4 and 5 to 8), the sum of both products,
the accumulator of the real or the imaginary part, shift and limit, and
write back. A complex term takes two cycles, the real part first, and the
a[0] term is issued as a product with 2^15. The first term of a sum adds
the rounding constant 2^(s-1) of its destination, so that the shift by s
rounds as above. One divider forms the real and then the imaginary part of
each k_m, and later the soft-bit scale of each half. The coefficient energy
F of a half is summed by a pass of its 24 staged coefficients through the
multipliers, and floor(F / 8) is read from the accumulator as the factor of
the scale product. Each register group (estimate, lags, each part of each
prediction coefficient, error, energy, accumulators, staged record) loads
through its own clock gate, so its flip-flops need no hold multiplexer.

The updates of an order run in pairs (*i*, *m* - *i*), and each issues its
product terms before its a[i] term. The second update of a pair therefore
reads a[i] before the first one writes it back, which the pipeline depth
allows with three cycles to spare.

Every word is sized for the whole input range:

.. list-table::
   :header-rows: 1

   * - word
     - bound
     - bits
   * - h parts
     - estimate port
     - 16
   * - φ_n parts and P_n
     - \|φ_n[k]\| ≤ φ_n[0] ≤ P_n < 2^17
     - 18
   * - a parts
     - saturated
     - 18
   * - coefficient parts
     - limited to ±127
     - 8
   * - floor(F / 8)
     - F ≤ 24 · 2 · 127² = 774,192 < 2^20
     - 17
   * - product parts
     - Booth digits lie in -2 to 2, so \|x\| (2 + 8 + 32 + 128 + 512) ≤ 2^17 · 682 < 2^27, and 2^17 · 170 < 2^25 for digits 5 to 8
     - 28, 26
   * - accumulator
     - the numerator, \|num\| ≤ 2^32 + 6 · 2^35 < 2^38, is the largest sum, and a rounding constant adds less than 2^27
     - 40
   * - divider numerator
     - cut at 2^34 - 1, which is above every E
     - 34

The schedule has no step that depends on the data, so the cycles below are
also the worst case. They count from taking an estimate to the left record
when no record waits, and stay within the 1,800-cycle stage limit.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - autocorrelation and normalization
     - 113
   * - recursion, orders 1 to 8
     - 598
   * - overall channel energy and shifts
     - 82
   * - right-half filters and coefficient energy
     - 266
   * - header channel and right-half scale
     - 62
   * - left half
     - 324
   * - burst
     - 1,445

Prefilter
~~~~~~~~~

Output *p* (87 to 147) of the right half uses the samples
*k* = p + 4 + d + j, and output *p* of the left half the samples
*k* = 157 + d - p - j, for *j* = 0 to 11, paired with coefficient *j*. A
sample outside 0 to 155 counts as zero. Because of this, the last data
symbols of the right half are decided wrongly in some noiseless bursts
that arrive late on a long channel, mostly with soft values of ±127, and
this miss is open. Over 30 noiseless bursts for each case (seeds 200 to
229, ``python3 scripts/noiseless_misses.py``), soft bits 337 to 347 are
wrong in 1, 5 and 9 bursts of the model's hilly profile at timing offsets
0, +3 and +4 (2, 7 and 19 bits) and in 8 bursts of its late_taps profile
at +4 (18 bits), and in no burst of the other four profiles or at offsets
-4 and -3. Apart from this, one of the 30 hilly bursts has soft bit 231
wrong at offsets -4, 0, +3 and +4, away from the window's end. Its cause
has not been established, and it is open too. The sum over both branches is
y = round(Σ / 2^T) for T > 0 and Σ 2^-T otherwise, limited to ±8191, and
the left half stores conj(y).

Word widths. Every width below holds for any sample and coefficient that
the ports can carry, not only for the values that the cases reach. A sample
part lies in -32,768 to 32,767 and a coefficient part in -127 to 127, so the
real or imaginary part of one complex product is at most
2 · 127 · 32,768 = 8,323,072 in magnitude. A window adds 24 products (12
taps of two branches), so |Σ| ≤ 199,753,728 < 2^28. The accumulator starts
each window from the rounding term 2^(T-1), at most 2^28 for T up to 29,
and therefore needs 30 bits in two's complement. Every Σ rounds to 0 at
both T = 29 and T = 30, so T = 30 is applied as T = 29.

Each coefficient part is recoded into four radix-4 digits (-2 to 2), so one
real product is four partial products of 17 bits. Each partial product is
made positive by inverting its sign bit, which adds 2^16 to it, or
85 · 2^16 to a product. The four products of one part in one cycle then sum
to their true value plus 340 · 2^16, a positive number of at most
4 · 85 · 2^17 < 2^26. They are kept as a carry-save pair of 26-bit words,
which can drop no carry because neither word can exceed the sum. The
accumulator adds 769 · 2^20 with the first product of a window, which
cancels the twelve offsets of the window (12 · 340 · 2^16 = 255 · 2^20)
modulo 2^30.

y is the 14-bit field from bit T + 14 up of the accumulator shifted left
by 14 bits, with its sign extended. It is limited to 8191 when a bit above the field is set on a positive
sum, and to -8191 when a bit above it is clear on a negative sum or the
field is -8192. In the left half the imaginary products are negated and the
imaginary accumulator starts from 2^(T-1) - 1 for T > 0, because
floor((2^(T-1) - 1 - Σ) / 2^T) = -round(Σ / 2^T). The field then holds the
imaginary part of conj(y) without a negation after rounding, and the
symmetric limit keeps it exact.

Every sample of a half is read once: the twelve samples of the first
window, then one more while each window runs. A burst takes about 135
buffer reads, depending on the offset. The burst-buffer slot is released
in the cycle after the last of them is granted.

The writes of a combined slot are made in this order, each held until
granted: words 0 to 13 (the channel, twice), 15 (training bits), 16 to 76
(right half), 14 (both scales), 77 to 137 (left half). The frame
descriptor is queued after the last write is granted. The prefilter takes
a combined slot, the lowest free one, before the first header word.

Records between prefilter_design and prefilter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

prefilter_design holds one half-record at a time. The prefilter copies its
coefficients into its own registers when it starts that half, and then
releases it, so the design computes the next half (or the next burst's
common part and right half) while the prefilter filters the current one.
The design accepts a new estimate once its left record is staged, so it
works one burst ahead of the prefilter.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - width
     - meaning
   * - record_valid, record_half
     - design
     - 1, 1
     - a half-record is staged; 0 right, 1 left
   * - record_taken
     - prefilter
     - 1
     - one-cycle pulse: the record may be overwritten
   * - record_coefficients
     - design
     - 384
     - branch *b*, coefficient *j* at [16(12b+j)+15 : 16(12b+j)], {Q[7:0], I[7:0]}
   * - record_channel
     - design
     - 196
     - tap *t* at [28t+27 : 28t], {Q[13:0], I[13:0]}; valid with the right record
   * - record_shift, record_scale
     - design
     - 6, 16
     - T (two's complement) and the half's soft-bit scale
   * - record_training, record_slot, record_carrier, record_timeslot, record_offset
     - design
     - 26, 3, 5, 3, 4
     - the estimate's fields; valid with the right record
   * - design_busy
     - design
     - 1
     - an estimate is being designed or a record is staged; part of prefilter.occupied

Trellis
~~~~~~~

A state is the previous 8PSK symbol. At the step for position *n*, for every
previous state *s* and hypothesis *x*, the branch metric uses the state's
own survivor for the tail:

    z_s = y[n] - g[1] s - Σ_{j=2..6} g[j] x̂_s[n - j]

    BM(s, x) = min(4095, ⌊(Re(e)² + Im(e)²) / 2^8⌋), e = z_s - g[0] x

Each half's tap table holds every tap g[j] and its rotation by π/4, whose
parts are round(c(Re g - Im g)) and round(c(Re g + Im g)) with c = 11585 / 2^14,
rounded to the nearest integer with halves away from zero. The product of a
tap and symbol *l* is the entry for *l* mod 2 turned exactly by ⌊*l*/2⌋
quarter turns. Tap parts are clipped to ±2047 and sample parts to ±8191 as
they are read. The rotation is formed from the clipped parts and is not
clipped.

The path metrics are 14-bit and modulo. The new state *x* takes the
previous state that minimises PM(s) + BM(s, x), comparing by the sign of
the 14-bit difference, the lower *s* winning a tie. At the first step the
start state is the last training symbol, with path metric 0, the other
seven states have path metric 4096, and every survivor holds the training
symbols.

The soft bits of the state symbol (position *n* - 1) come from the 64
candidates PM(s) + BM(s, x) of the step. For each bit of *s*, with
Δ = min(bit = 1) - min(bit = 0), the minima taken by modulo comparison and
Δ their 14-bit difference, the soft value is

    soft = sign(Δ) · min(127, ⌊(|Δ| · scale + 2^15) / 2^16⌋)

The scale is 2^26 / σ², saturated to 16 bits, where σ² is the noise power
of y in LSB² as the estimator's noise gives it, so that one soft unit is
about 9/64 of a natural log-likelihood ratio, because the residuals of a
7-tap fit to 16 observations hold about 9/16 of the noise power.

The trellis runs steps 87 to 145 of each half, 59 in all. Steps 88 to 145
give the data symbols 87 to 144. The steps for positions 146 and 147 are
not run, because without a traceback they cannot change any soft bit.
Each soft bit is one write, with its byte in all four data lanes and the
mask set for its own lane only. Writes come in step order, the right half
before the left, first bit of the symbol first.

Schedule
~~~~~~~~

With N branch-metric units the 64 branch metrics of a step take
I = ⌈64/N⌉ cycles. The add-compare-select takes one previous state a cycle
for all eight new states. The loop from the last branch metric of a step
to the first issue that can use its survivor is 7 cycles at N = 4 and 8,
and 8 at N = 5 to 7, so the loop never limits the rate and each half steps
every 2I cycles while the other half fills the gap. A burst takes
34 + 118 I + 18 cycles in the trellis (996 at N = 8, 1,940 at N = 4), and
its combined slot is released 40 + 116 I cycles after it is accepted.


The cycles of prefilter_design are given with its datapath (Prefilter
design). The prefilter takes 1,523 cycles from the right record to the
frame when no request is refused, and one more cycle for each refused
buffer read. model/prefilter.py gives the
prefilter's figures (filter_cycles, filter_reads). Its design_cycles still
counts the schedule of release 1.1, 1,178 cycles, and model/estimator.py's
cycle and read figures count the estimator of release 1.1 (637 cycles),
so ``python3 -m model.schedule`` gives release 1.1's stage cycles for
those two units. The period and the rate are set by the trellis either
way.

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and maps it to the kit's cells with
ABC. Five register groups are mapped to flip-flops by name ahead of any
optimization (``SYNTH_KEEP_REGISTERS`` in ``flow/config.mk``): the soft
decision's ``quad_low`` and ``mask_low``, the trellis's
``issue_hypothesis``, and the estimator's ``partial_sum`` and
``partial_carry``. Left to itself, synthesis folds some of their bits into
constants or merges them with equal registers, and the comparison of the
netlist with the RTL then finds no partner for them. In release 1.1,
keeping them added 1,656 cells (164,901 at synthesis, run route-4). A name
in the list that matches no register stops synthesis before a netlist is
written (``make test-keep``).

Floorplan
---------

Size as built. The estimate was about 33,000 cells. At the configured
BRANCH_METRIC_UNITS = 4 the units synthesize to 70,319 cells counted by
unit without buffers (the unit table above, ``make count``), about 2.1
times the estimate; release 1.1 held 90,562. The flat netlist of commit
f971786 holds 61,082 cells and the eight SRAMs at synthesis without ABC's
buffers, which the flow removes before the floorplan (126,255 with them).
The design is neither padded nor cut to the estimate, so the outline
follows the cells as built. Where the cells went in release 1.1, and the
plan by which release 2.0 recovered about a fifth of them, is recorded in
the run record Area analysis of release 1.1.

The outline is a rectangle of 1.6:1, east-west, sized for 52% starting
utilization of the standard cells after scan replacement plus the eight
SRAMs. For commit f971786 the scan-replaced netlist holds 1,088,214 µm² of
standard cells and the SRAMs 637,759 µm² (8 x 79,720 µm²), so the core is
(1,088,214 + 637,759) / 0.52 = 3,319,179 µm², snapped to the placement
grid as 2,304.48 x 1,440.18 µm (52.00% starting utilization). With the
core margin on each side the die is 2,319.84 x 1,455.30 µm, or
3,376,063 µm², 11% less than release 1.1's 3,812,856 µm². The area falls
less than the cell count, because flip-flops keep most of it.

Outline limit. The die area is at most 3,815,000 µm², the outline of
release 1.1 at RTL freeze with the rounding of its figure, and stays so
until release 2.0's die is signed off. Sign-off reads the figure
die_area_um2 from the final layout and holds it to the limit.

The SRAMs stand in two rows along the north and south edges of the core,
with their signal pins, which are all on one edge of the macro, facing the
logic between the rows. North, west to east: u_buffer0, u_buffer1, the
sample pins, u_buffer2, u_buffer3, in R0. South: u_inverse, u_combined,
the soft-bit, ring and test pins, u_soft0, u_soft1, in MX. A row holds
1,666.56 µm of macro (4 x 416.64 µm) with 20.16 µm channels between
neighbours, which leaves a centre gap of about 598 µm for the pins, and the
core must be at least about 1,790 µm wide for that. The band between the
rows is 1,056.06 µm high before the 15.12 µm halos. The
transmit bus enters at the west edge and leaves at the east edge, at
mid-height, and its two stages are placed beside their pins.

Power grid
~~~~~~~~~~

VDD and VSS run on Metal1 rails under the rows and on vertical TopMetal1
straps (2.2 µm at a 75.6 µm pitch), which are the block's supply pins.
Each SRAM joins the grid through Metal5 straps (1.8 µm at a 20.16 µm pitch)
across its Metal4 pins, VDD! and VDDARRAY! to VDD and VSS! to VSS, and
those straps meet the TopMetal1 straps above. Unlike the first plan, the
logic band has no Metal5 straps, so Metal5 stays free for signals such as
the transmit bus. The static drop limit is 2.5% of each rail. TopMetal2 is
left to the chip.

Routing
~~~~~~~

Signals use Metal1 to Metal5 only. The tracks use a 0.48 µm pitch in x and
0.42 µm in y on Metal1 to Metal5.

Clock trees
~~~~~~~~~~~

Each clock gets a tree from the tree builder, with leaf clusters of at
most 8 registers, because the Liberty fanout limit of 8 binds clock nets
too, and buffers at most 200 µm apart along the trunks. Every unit's clock
gate feeds a subtree of its own. Two corrections follow the builder. A
register that the builder put on a leaf more than 400 µm away moves to the
nearest leaf of its own branch with a load to spare (the builder once
hung a west transmit register on an east leaf, 0.6 ns late). A net that
the builder left with more than 8 loads, which happens at the first level
of some small gated trees, has its loads split by position between new
buffers on the same driver.

clk_eq enters at the north centre. The eight SRAM clock pins are taken off
the register tree and driven by a branch of their own: a root buffer at
the clock pin, one buffer for each row (the south row's through a repeater
in the middle of the band) and a leaf buffer beside each clock pin. Delay
cells between each leaf buffer and its SRAM set the SRAM clock 0.7 ns ahead
of the mean clk_eq register arrival at the slow corner, within 0.07 ns,
which lies inside the planned 0.6 to 0.8 ns. The early clock gives the
read path (6.6 ns from the clock to the data at the capture flop in the
slow corner) its margin and moves the SRAM's own hold time, 0.73 ns at the
slow corner, away from the write data. The delay cells sit after the leaf
buffer, so that each is driven by a short net with a sharp edge and its
delay changes little once routed.

clk_tx enters at the west edge and reaches the two stages of the transmit
bus, which stand in fixed slots beside the west and east pins. The
builder's tree from the centre of the two groups balances them. clk_ring
stays in the south, beside the ring pins and the ring bridge.

After the trees are built the SDC is read again with the tree built, so
port budgets count from the built trees' mean arrival, and setup and hold
are repaired at both corners. The flow's own SDC leaves scan_en free, so
the shift paths between neighbouring scan flops get hold buffers too.

Routing and finishing
~~~~~~~~~~~~~~~~~~~~~

Global routing offers the router 35% of Metal2's tracks, 50% of Metal3's
and 85% of those above, because Metal2 and Metal3 carry most pin access.
Timing is repaired on global-route parasitics and the design is routed
globally again, and diodes go where a net comes within 10% of an antenna
rule. Every stage that routes wires ends with antenna repair: diodes
wherever a net comes within 10% of a rule (``ANTENNA_MARGIN``), the
changes routed again, in up to five rounds, so that each stage leaves its
own wires within the rules. Two repair rounds read the extracted
parasitics of the routed wires and route only the nets of changed cells
again. Each round first sizes the drivers of SRAM inputs: a
combinational driver whose SRAM input is slower than 80% of the SRAM's
0.5952 ns limit becomes the largest size of its kind up to ``_8``, since
repair_design buffers long nets but leaves a weak driver in place. It
then repairs slew, capacitance, setup and hold, with hold repaired last,
on the parasitics of the wires as routed. The rounds repair hold before
their own rerouting, and the router also moves neighbouring wires, so a
hold stage follows on the extraction of the second round's wires: it adds
hold buffers where the slack is under the margin, with every other cell
locked in place, and routes only their nets. A safety net follows on the
hold stage's own extraction: it looks for what sign-off would fail (a
net over an antenna rule, an SRAM input over its limit, a negative setup
or hold slack at either corner) and writes the database unchanged when
there is none, which its log says. Only if it finds a miss does it repair
and reroute as the rounds do. Filler cells
then close the rows. Decap cells are left out, since beside routed wires
they break Metal1 spacing, and metal fill is left to the chip.

Hand-off views
~~~~~~~~~~~~~~

``make -f flow/Makefile views`` writes the chip's views of the base's
final layout to ``build/flow/views/``, and ``eco-views`` those of the ECO
revision to ``build/eco/views/``: the GDS, an abstract LEF, the netlist
with and without supply pins, the extracted parasitics at the slow,
typical and fast corners (scaled as sign-off scales them: 1.12, 1.0 and
0.88 times the capacitance), the constraints of each mode as written by
OpenSTA, a Liberty timing model for each of the three corners, and the
pin order (``scripts/pin_order.py``). Each timing model is written in an
OpenROAD session that loads only its own corner, so the fast model
carries no slow delays, from ``constraints/views.sdc``, which gives the
built trees, the functional case analysis and the crossings but no
driving cell or port budget, since the chip's own constraints give those
at its level. The sessions apply sign-off's 5% early and late derates.

ECO revision
~~~~~~~~~~~~

The ECO revision holds hold slack against 0.06 ns of uncertainty on
every clock and a max transition of 1.0 ns on the design
(``constraints/eco/func.sdc``, ``shift.sdc`` and ``flow.sdc``, which read
the base's files and add those two lines). ``flow/eco.tcl`` changes a copy
of the base's routed database in ``build/eco/``, with the base's
extraction scaled to the corners. Sequential masters are barred from
sizing, so flip-flops and clock gates keep their size, and the clock
nets are dont_touch. repair_design mends slew with repeaters along long
wires, buffers beside drivers and upsizing of combinational drivers, and
hold buffers are added at the capture side, then setup is repaired by
sizing alone. The new cells are legalized with every cell of the base
locked and with placement blockages over the clock nets' Metal1 and
Metal2 shapes, so that no changed pin lies under a clock wire; the
fillers are removed first and put back last, and only the nets of changed
cells are routed again. The detailed router rips up neighbouring wires to
clear its violations, clock wires among them, and dont_touch does not stop it
(runs eco-1 and eco-5), so for each detailed route of the stage, the main
one and each antenna round's, every clock net's wire is copied shape for
shape as special wires and the net is made special: the router only
avoids it, and the net gets its own wire back after the call
(``flow/eco_route.tcl``). ``scripts/check_eco_layout.py`` holds every
clock net's connections and wire segments to the base's. Antenna repair,
extraction and the GDS follow as in the base. The clock trees, SRAMs, pins and power grid stay as they are, and
``signoff/burst_equalizer_eco.toml`` proves the logic equivalent to the
base's synthesized netlist and compares the layout with the base's
routed database.

Scan
~~~~

Every flop is a scan flop. After global placement the flops are stitched
by location into 10 chains: 0 to 7 on clk_eq, balanced in length, 8 on
clk_tx and 9 on clk_ring, so no chain crosses a domain. No chain ends on a
synchronizer's first stage.

The flow's own SDC times scan_en and test_mode against the functional
clocks, with a two-cycle setup window. The window is tighter than the test
that it stands for: the controls change only in test, where every clock
runs at 40 ns and the tester's budget is 15 ns (Burst equalizer interface,
Test controls), which leaves 25 ns; two clk_eq cycles less the 4.3 ns port
budget leave 12.8 ns, and two clk_tx cycles 14.9 ns. clk_ring registers
keep a single cycle, since two of its cycles would be the looser.
Sign-off holds both controls by case analysis in each mode, so this window
binds only the flow's repair.

Unit connections
----------------

Every unit runs on clk_eq with the synchronized reset, and gates its own
datapath clock through ``clock_gate`` with scan_en as the test enable.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - intake
     - estimator
     - burst descriptor queue: valid, ready, slot, carrier, timeslot
   * - prefilter
     - intake
     - slot release: pulse and slot, once the prefilter has read the burst
   * - estimator
     - prefilter design
     - estimate: valid, ready, descriptor, training bits, offset, 2 x 7 taps, noise power
   * - prefilter
     - trellis
     - combined-slot queue: valid, ready, slot, carrier, timeslot
   * - trellis
     - prefilter
     - combined-slot release: pulse and slot
   * - trellis
     - soft output
     - done: pulse, soft slot, carrier, timeslot
   * - soft output
     - trellis
     - soft-slot release: pulse and slot
   * - ring bridge
     - estimator, intake
     - enable; table port to u_inverse

RTL freeze
----------

The RTL is frozen at commit 2819112, the last change to ``rtl/``, with
BRANCH_METRIC_UNITS = 4. The first full pass through routing and sign-off
(run route-2) called for no further RTL change: its remaining misses were
a capacitance limit at four SRAM outputs and three setup endpoints short
by at most 0.1 ns, both mended in the routed repair stage. After freeze an
RTL change needs a reason from a report, a review or a failing test, and
the change names it.
