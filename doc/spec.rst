..
   ---------------------------------------------------------------------------
   spec.rst    Radiated-power estimator specification
   ---------------------------------------------------------------------------

=======================================
Radiated-Power Estimator ``rpe``
=======================================

1. Description
==============

The radiated-power estimator tracks the complex gain of each of the 64 transmit
chains of a 64T64R radio, applies those gains to the 16-layer beam weights, and
computes the radiated power of all layers over a grid of 256 directions once per
0.5 ms slot. The power of each direction and its running average leave on a
result port, and an over-limit flag drives the EIRP limiter that keeps the radio
within its RF-exposure limit.

The block is one flat ASAP7 macro of about 93,600 standard cells and 22 SRAMs,
at two evaluator lanes. The first estimate was about 50,000 cells, but the
arithmetic operators synthesized far larger than estimated (run ``trial``), and
two lanes is the smallest count allowed.
Its core clock ``clk`` runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).
A 100 MHz register ring on ``ring_clk``, asynchronous to ``clk``, configures it.
The ports and registers are specified in the interface specification, which also
gives the outcome wherever two requests meet on one resource.

The main figures are given in the following table.

================================  ===========================================
Item                              Value
================================  ===========================================
Chains (elements)                 64
Beam layers                       16
Grid directions                   256
Evaluator lanes ``LANES``         2 (2, 4 or 8 allowed)
Grid pass, slot start to result   at most 262,144 / ``LANES`` + 2,000 cycles
Slot                              0.5 ms (500,000 cycles)
Core clock                        1.0 GHz at SS
Ring clock                        100 MHz, asynchronous
SRAMs                             22 single-port macros of four shapes
================================  ===========================================

2. Slot sequence
================

2.1 Initialization
------------------

After a core reset the sequencer initializes every SRAM that is read before it
is written. In 256 cycles it writes unity (4,096 + j0) to the 64 gains, zero to
the 256 running averages, zero to the 512 beam-weight words, zero to the 128
excitation words and zero to the 2,048 steering words. Only then are
``slot_start``, weight writes and the DPD request accepted. The exact cycle is
given in the interface specification. After initialization every result is
defined, and a slot that runs before any weights are loaded reports zero power.

2.2 Phases
----------

A slot starts on a one-cycle ``slot_start`` pulse. Two sequences then run side
by side, because they use different SRAMs.

The table below gives the phases. Cycle counts are at ``LANES`` = 4 with the
result port always ready and samples at the full input rate.

===========  ==============================================================  ==================
Phase        Work                                                            Cycles
===========  ==============================================================  ==================
correct      1,024 excitations, one complex product per cycle                about 1,040
grid pass    262,144 complex multiply-accumulates over ``LANES`` lanes       65,536 + about 60
capture      each path stores 1,024 consecutive samples of one chain         2,048 or more
correlate    each path reads back its 1,024 sample pairs                     about 1,030
track        one gain update per completed path                              about 20
===========  ==============================================================  ==================

The first sequence is correct and then the grid pass. The corrector computes
the excitations from the beam weights and the gains as they stand at
``slot_start``, and the grid pass then evaluates those excitations. A grid pass
starts when the correct phase ends, or at once when the phases are skipped
(section 2.3). The second sequence is capture, correlate and track. It updates
the gains that the next slot's correct phase uses, so a gain change takes
effect one slot after its capture. The track phase never starts before the
correct phase has ended.

The grid pass therefore ends about 1,080 cycles more than 262,144 / ``LANES``
after ``slot_start``, and the sequence ends when both sequences have ended.

2.3 Skipped phases
------------------

The grid pass runs in every slot that is accepted. Capture, correlate, track
and correct are all skipped for a slot, and the grid pass evaluates the
excitations of an earlier slot, in either of these cases:

* the DPD engine holds the grant at ``slot_start``,
* a weight load is open at ``slot_start``.

A weight load opens when a weight word is accepted from the weight port or
written by the DPD engine, and closes when a write to the commit address is
accepted. The corrector therefore never reads a set that is part old and part
new. A DPD write to a weight word opens a load, so that data that the DPD engine
leaves in the weight SRAMs is never used as beam weights. Software must then
rewrite the whole set and commit it.

A ``slot_start`` that arrives while a sequence runs is ignored, counted, and
raises ``over_limit`` (section 4.5). A capture that does not store its 1,024
samples within the capture timeout is abandoned, and that path's gain is left
unchanged.

3. Arithmetic
=============

3.1 Number formats
------------------

All numbers are two's complement integers unless stated. A complex number is
stored with its real (I) part in the upper half of its field.

============================  =========  ===============================================
Quantity                      Bits       Format
============================  =========  ===============================================
sample (feedback, reference)  16 + 16    integer
steering phasor a(d, e)       8 + 8      integer, Q0.7 by convention
beam weight w(l, e)           16 + 16    integer, at most half of full range
gain g(e)                     14 + 14    Q2.12, unity 4,096, range -2 to +1.99976
excitation x(l, e)            16 + 16    integer
correlation C                 43 + 43    integer
reference power R             42         unsigned integer
array factor AF(d, l)         31 + 31    integer (accumulator)
power P(d)                    48         unsigned integer
running average S(d)          64         unsigned, 16 fraction bits
threshold                     64         unsigned, 16 fraction bits
============================  =========  ===============================================

3.2 Fused add-multiply
----------------------

Every product in the block is formed by one fused add-multiply operator
Z = X (A + B), or Z = X (A - B). The pre-add is not carried out by an adder.
The two operands A and B are recoded directly into radix-4 modified Booth digits
by the S-MB recoding of "Implementation of Low Power, Low Delay Fused
Add-Multiply Operator Using Prefix Adders" (sections 3.1 and 3.2). The partial
products are summed by a Wallace carry-save tree (section 4 of that document),
and a parallel prefix adder (section 5) forms the result. A register after the
carry-save tree splits the operator into two pipeline stages. The result is
exact, and its width is the sum of the operand widths plus one. The recoding
scheme and prefix structure are recorded in section 7.3.

3.3 Complex product
-------------------

A complex product (a + jb)(c + jd) uses three fused operators. With
k1 = c(a + b), k2 = b(c + d) and k3 = a(d - c), the real part is k1 - k2 and the
imaginary part is k1 + k3. For the product with a conjugate,
(a + jb)(c - jd), k2 = b(c - d) and k3 = a(c + d), the real part is k1 - k2 and
the imaginary part is k1 - k3. The result is exact.

3.4 Correlation
---------------

For each path that completed its capture, with feedback samples f(n) and
reference samples r(n), n = 0 to 1,023, the correlator forms

* C = sum over n of f(n) conj(r(n)), exact, 43 bits in each part,
* R = sum over n of ``|r(n)|^2``, exact, 42 bits.

3.5 Gain update
---------------

The tracker moves the gain g of the captured chain toward C / R with the step
size s (0 to 15, from the control register) by
g <- g + 2^-s (C' - g R'), where R' = R 2^-L lies in [1/2, 1), C' = C 2^-L and
L is the bit length of R. The loop has no divider, and converges for every s
because 0 < 2^-s R' < 1. The exact integer steps follow.

1. If R = 0 the gain is left unchanged and no random number is drawn. A path
   that timed out, and a slot whose phases are skipped, draw none either.
2. L is the number of bits of R (R < 2^L, R >= 2^(L-1)), and h = L - 16.
3. Rq = R shifted right by h (left by -h when h is negative), so that
   2^15 <= Rq < 2^16.
4. Cq = C shifted right arithmetically by h (left by -h when h is negative),
   in each part, then saturated to 20 bits signed (-2^19 to 2^19 - 1).
5. e = Cq - floor(g Rq / 2^12) in each part (21 bits signed).
6. T = g 2^19 + e 2^(15-s) in each part.
7. The new gain part is floor((T + u) / 2^19), saturated to 14 bits signed
   (-8,192 to 8,191), where u is the dither of that part.

The dither u is a uniform random number in [0, 2^19), added before the
truncation, so that a step smaller than one gain LSB still takes effect on
average. It comes from a 32-bit xorshift generator with the state x, which a core
reset sets to 0x2545F491. One step is x = x xor (x << 13), then
x = x xor (x >> 17), then x = x xor (x << 5), all on 32 bits. Each gain update
steps the generator twice: the first new state gives the dither of the real part,
and the second that of the imaginary part, each as bits 31 to 13 of the state.

3.6 Correction
--------------

For element e and layer l, the excitation is x(l, e) = w(l, e) g(e), exact, then
divided by 2^13 with rounding half up (add 2^12, shift right arithmetically by
13) and saturated to 16 bits signed in each part. The excitations are thus held
at half the scale of the weights. With weights within half of full range and
gains within their range, at any phase, only the corner at which every part of
the weight and the gain takes its most negative value saturates. P(d) and the
threshold carry the resulting factor of 1/4.

3.7 Grid pass
-------------

For each direction d and layer l, AF(d, l) = sum over elements e of
a(d, e) x(l, e), exact. The magnitude of each part stays below 2^29, so it fits
31 bits. The power is

P(d) = floor((sum over l of (Re AF(d, l)^2 + Im AF(d, l)^2) + 2^14) / 2^15),

which stays below 2^48, so it needs no saturation.

3.8 Running average
-------------------

The accumulation SRAM holds the running average of P(d) with 16 fraction bits.
With m the averaging register (0 to 16),

S(d) <- S(d) + floor((2^16 P(d) - S(d)) / 2^m).

S settles at 2^16 times the mean of P, whatever m is, so neither S nor the
threshold changes scale when the window is changed. Because of the floor, S can
settle up to 2^m - 1 below that value, which is less than one unit of P. S stays within 0 and 2^64 - 1,
so it needs no saturation. The time constant is 2^m slots.

4. Units
========

4.1 Unit list
-------------

Each unit is one module file in ``rtl/``, named ``rpe_<unit>.sv``. The cell
figures are from the first synthesis and are given in section 7.

=================  =================================================================
Unit               Function
=================  =================================================================
``fam``            fused add-multiply, two pipeline stages
``cmul``           complex product, three ``fam`` instances, three stages
``capture``        west input registers, chain check, sample packing, capture writes
``correlator``     two lanes of complex multiply-accumulate and reference power
``tracker``        gain update and gain read-modify-write
``corrector``      excitation products and excitation writes
``evaluator``      lanes, steering select, power unit, running average, result queue
``lane``           one evaluator lane of layer accumulators
``power_unit``     squared magnitudes and P(d)
``table_port``     east weight and steering write port with its buffer
``dpd_port``       north request and grant port, SRAM access multiplexers
``sequencer``      initialization, slot phases and their skip rules
``regs``           configuration and status registers
``ring_node``      ring protocol in the ring domain and the crossing into the core
wrappers           ``rpe_sram_256x64``, ``rpe_sram_256x128``, ``rpe_sram_64x256``,
                   ``rpe_sram_64x28``, ``rpe_clock_gate``, ``rpe_sync``,
                   ``rpe_reset_sync``
=================  =================================================================

4.2 Capture
-----------

Each path has its own capture. It starts at ``slot_start`` and takes the chain
index of the first valid sample. Every valid sample stores its feedback and its
reference word until 1,024 samples are stored. A sample whose chain index
differs from the one being captured restarts that path's capture with the new
index, and that sample becomes sample 0. A completed capture ignores later samples, a chain-index change included. A
capture still short of 1,024 samples when the capture timeout expires is
abandoned. A valid sample is accepted in any
cycle, so the rate of one sample per two cycles is not a limit of the block.

4.3 Correlator and tracker
--------------------------

Each completed path is correlated by its own lane, which reads one word pair
every two cycles and adds one sample product per cycle. The tracker then updates
path 0 first and path 1 second. Each update reads the gain, computes the new
value and writes it back within 10 cycles, and a second update of the same
element reads the gain that the first one wrote. Both paths may observe the same
chain, so two updates of one element can follow each other directly.

4.4 Evaluator
-------------

Lane k holds the layers l with l mod ``LANES`` = k. The loop order is direction,
then element, then the 16 / ``LANES`` layers of each lane, so every lane uses the
same steering phasor a(d, e) in a cycle, and each lane holds 16 / ``LANES``
complex accumulators. The steering read is one cycle from the SRAM clock, through
an 8-way element select at each bank and an 8-way bank select, into a 16-bit
register in each lane. Each bank thus sends 16 wires, not 128, toward the lanes. The excitation row of element e, all 16 layers from both excitation SRAMs,
is read once for each direction and element, and held in a 512-bit register from
which each lane selects its layers. While ``res_ready`` stays high, the result
port sends at most one beat every two cycles, which is far more than one record
for each direction needs.

At the end of each direction the accumulators are copied to shadow registers.
The power unit forms the 16 squared magnitudes, one layer per cycle, and sums
them into P(d). The running average of direction d is then read, updated and
written back, compared with the threshold, and a result record of two 64-bit
beats is queued. The queue holds four records. When the queue cannot take the
next record, the evaluator waits at the start of the next direction, so that no
record is lost and records leave in direction order.

4.5 Over-limit flag
-------------------

``over_limit`` is asserted when a direction's new average exceeds the threshold,
and is evaluated again at the end of every grid pass. It falls at the end of a
pass only when every average of that pass was at or under the threshold and no
``slot_start`` was ignored during that pass. A ``slot_start`` that is ignored
because a sequence still runs asserts ``over_limit`` at once. A stalled result
port, which stops the pass, therefore never leaves the flag low while slots go
unevaluated. From release 1.2 the force bit of the control register raises
the flag in the same way (section 4.7). The averaging register m and the
threshold are sampled at ``slot_start``, so a pass uses one setting
throughout.

4.6 Over-limit status
---------------------

Release 1.1 adds two registers that let the limiter firmware, which polls the
ring at millisecond intervals, see an episode that ended between two polls and
how far the array is over. Release 1.0 reads both addresses as zero.

``OVER_COUNT`` holds the number of records of the last completed grid pass
whose flag bit 0 was set, 0 to 256. A 9-bit counter next to the result queue is
cleared when a pass is accepted and counts each record that enters the queue
with flag bit 0 set. The pass ends in the cycle after the edge that transfers
its last beat, and ``OVER_COUNT`` takes the counter's value at the end of that
cycle. A register read samples its field at the edge at which the core takes
the request, so a read taken at the copy edge returns the previous pass's count,
and a read taken at any later edge the new one. A read thus always returns
the count of one whole pass.

A pass that is accepted at the copy edge clears the counter at that edge,
and the copy still takes the count of the pass that ended. A stalled result
port delays the end of the pass, and with it the copy, but loses no record, so
the count still covers all 256 records. A skipped slot still runs its grid
pass, which is counted as any other. A ``slot_start`` that is ignored starts
no pass and leaves the count alone, but it raises ``over_limit`` (section 4.5)
and so sets ``OVER_SEEN``. A core reset clears the counter and
``OVER_COUNT``, so a pass cut short by the reset is never copied and
``OVER_COUNT`` reads zero until the first pass after the reset ends.

``OVER_SEEN`` bit 0 is set at every edge at which ``over_limit`` is high, so it
is high from the cycle after ``over_limit`` rises, whatever raised the flag. A
write of any value to ``OVER_SEEN`` clears it at the edge at which the core
takes the write, unless ``over_limit`` is high at that edge, in which case it
stays set. A core reset clears it. Neither register depends on ``scan_mode``
or ``scan_en`` outside a scan shift, and a shift overwrites both, as every
other scan flop.

4.7 Over-limit force
--------------------

Release 1.2 adds the force bit ``FORCE_OVER``, bit 9 of the control register.
Bring-up and the radio's periodic self-test set it to show that the EIRP
limiter acts on ``over_limit`` without the radio radiating over the limit. The
bit can only raise the flag and cannot hide a flag raised by the averages, so
it does not weaken the compliance function. Releases 1.0 and 1.1 read the bit
as zero and ignore it in writes.

Every write to the control register loads the bit from bit 9 of its data at
the edge at which the core takes the access, together with the step size and
the window, and a read returns it in bit 9. Bits 31 to 10 stay reserved. The
step size and the window are sampled at ``slot_start``, but the force bit is
not, and the evaluator sees a new value from the cycle after the write. A
core reset clears the bit, while a ring reset alone leaves it as it is.

In the evaluator the bit joins the ignored ``slot_start`` of section 4.5 as a
cause that raises the flag at once. In each cycle in which the bit is one,
``over_limit`` is set at the next edge, and a grid pass during any cycle of
which the bit was one does not lower the flag at its end. After the bit is
cleared, the flag falls at the end of the first pass that runs wholly with the
bit at zero and meets the conditions of section 4.5, as after any other cause.
``over_limit`` keeps its own flop next to the east pin.

``STATUS`` bit 0 and ``OVER_SEEN`` follow ``over_limit`` as before. The result
records, their flag bits and ``OVER_COUNT`` do not depend on the bit, since
they are formed from the averages alone. In a scan shift the bit's flop
shifts as every other scan flop.

5. Memories
===========

5.1 Macros
----------

All SRAMs are the kit's single-port macros behind one wrapper for each shape.
Every shape has 218 ps clock-to-output and 50 ps setup and hold on every input
in its Liberty, which is typical only, and no internal clock delay. The kit's
models of two shapes OR a write into the old word, and those of the other two are
empty, so the project has its own model of each shape. In that model a write
replaces the word, a read returns the old word, and the read data is unknown
after a cycle without a read. Read data that is used later is always registered.

The table below lists the memories and their word layouts.

================  =====  ===================  =============  ============================================
Use               Count  Macro                Size (um)      Word layout
================  =====  ===================  =============  ============================================
capture           8      ``fakeram_256x64``   16.72 x 42.0   stream s in SRAMs 2s and 2s + 1
beam weights      2      ``fakeram_256x64``   16.72 x 42.0   SRAM m holds layers 8m to 8m + 7
accumulation      1      ``fakeram_256x64``   16.72 x 42.0   address = direction, S(d)
gains             1      ``fakeram7_64x28``   14.63 x 6.0    address = element, I in [27:14]
excitations       2      ``fakeram7_64x256``  33.25 x 46.8   address = element, layers 8m to 8m + 7
steering          8      ``fakeram_256x128``  16.72 x 84.0   bank b holds elements 8b to 8b + 7
================  =====  ===================  =============  ============================================

5.2 Word layouts
----------------

Capture streams are numbered s = 0 (feedback of path 0), 1 (reference of path
0), 2 (feedback of path 1) and 3 (reference of path 1). Sample n of stream s is
held in SRAM 2s + n / 512, at address (n / 2) mod 256, in bits 32 (n mod 2) + 31
to 32 (n mod 2). In releases 1.3, 2.1 and 3.1, a run that ends after an odd
number of samples n, at its timeout or at a restart, writes the word of sample
n - 1 alone, and the bits of that word that sample n would take are undefined.

Beam weight w(l, e), with l = 8m + 2i + j, is held in weight SRAM m at address
4e + i, in bits 32j + 31 to 32j.

Excitation x(l, e), with l = 8m + j, is held in excitation SRAM m at address e, in
bits 32j + 31 to 32j.

Steering phasor a(d, e), with e = 8b + j, is held in steering bank b at address
d, in bits 16j + 15 to 16j, with I in the upper byte.

6. Clocks, resets and scan
==========================

6.1 Clocks
----------

The table below gives the clocks in each mode.

============  ======  =============  ===========================================
Clock         Mode    Period         Relation
============  ======  =============  ===========================================
``clk``       func    1.0 ns         setup uncertainty 30 ps, hold 8 ps
``ring_clk``  func    10 ns          asynchronous to ``clk``
``clk``       shift   10 ns          in phase with ``ring_clk``, timed together
``ring_clk``  shift   10 ns          in phase with ``clk``
============  ======  =============  ===========================================

The distribution of ``clk`` is built in five levels, as the table below shows.
The SRAM columns divide the core into six channels from west to east: the west
port strip, the capture channel, the centre, the two lane channels and the east
port strip.

=================  =====================================  ==========================================
Level              Cells                                  Placement and loads
=================  =====================================  ==========================================
root               one BUFx16f (SLVT)                     at the mid-south clock pin
spine              one BUFx16f in each outer channel      fed by its neighbour towards the centre,
                                                          wires over the columns
channel driver     one BUFx16f for each group of at most  fed by its channel's spine buffer, or by
                   six branches of a channel              the root in the centre, drives the
                                                          branches of its group
branch             island driver (BUFx12f) or clock gate  an island holds at most 500 free flops of
                                                          one channel; each gate has a copy in every
                                                          channel with 16 or more of its flops
leaf tree          built by the tree builder              below each branch, leaves at their flops
=================  =====================================  ==========================================

An island driver and a clock gate stand at the same depth, so gated and free
flops reach their leaves through matching paths. The flops of a gate in a
channel with fewer than 16 of them join its nearest copy, and the branches of
each channel are cut across it into groups of at most six. Each branch then
gets a chain of BUFx2 stages in front of it until the mean arrival of its flops
lies within 5 ps of the latest branch, and each leaf more than 30 ps earlier
than the 97th percentile of the leaves gets stages too. The stage counts come
from the measured arrivals, not from a search, and each loop stops within six
tenths of a stage.

The table below gives the delay budget of each level at SS and FF, from run
pass2's tree stage on placement estimates with M5 clock wires. The estimates
read about 16% above the extracted figures: run pass1 gave a mean of 324.6 ps
on them and 271.6 ps after routing.

=================================  ================  ================
Point                              SS (ps)           FF (ps)
=================================  ================  ================
root buffer output                 26                14
channel driver outputs             116 to 190        72 to 124
branch inputs, after the stages    196 to 282        127 to 170
island driver or gate              16 to 50          9 to 20
leaf tree                          70 to 120         40 to 65
flops                              328 to 367        188 to 222
=================================  ================  ================

Every SRAM clock pin has its own BUFx4 at its pin edge, fed from the nearest
driver of the channel that holds the buffer, with stages in front of it until
the pin leads the flop mean by 25 ps at SS (about 15 ps at FF). The kit's SRAM
models give no internal clock delay. The lead trades hold margin at the SRAM
inputs against the window. On run pass2's tree, before repair, the 2,482 SRAM
input pins at FF would miss a 15 ps hold margin by 15.5 ns in total at no lead
and by 5.2 ns at 15 ps (409 pins), so this lead cuts the hold repair there to a
third and costs 25 ps of the window at SS.

``ring_clk`` has its own tree from its port. A chain at its root brings its
flop mean to within 15 ps of the ``clk`` flop mean at FF, where hold binds
(shift mode leaves 10 ns for setup), because in shift mode
both clocks come from the tester in phase, and the paths between the two domains
would otherwise need hold repair for the whole difference of insertion.

The targets are at most 350 ps of insertion delay and one window of at most
80 ps that holds every flop and every SRAM clock pin, at SS and at FF, after
routing. Clock buffers and gates are LVT or SLVT, and clock wires are
estimated on M5. The tree builder may add repeaters on long spine nets and
unconnected balance loads (some RVT inverters) on leaf nets.

Clock gates are instantiated through ``rpe_clock_gate`` for the capture paths,
correlator lanes, tracker, corrector, evaluator lanes and power unit. Each gate's
enable is ORed with its domain's synchronized reset, so that synchronous resets
reach the registers behind it.

6.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are asserted low asynchronously and released
through a two-flop synchronizer in their own domain. Every register that has a
reset, outside the reset synchronizers, resets synchronously from its domain's
synchronized reset, because the kit's scan flops have no asynchronous reset.
Datapath registers have no reset.

The table below gives what a reset of one domain alone does and its minimum
length.

===============  ===============================================================  =======================================
Reset            Effect                                                           Minimum length
===============  ===============================================================  =======================================
``rst_n``        core logic reset, sequence stopped, results and grant dropped,   16 ``clk`` cycles and 4 ``ring_clk``
                 SRAMs initialized again after release; the ring node answers     cycles, whichever is longer
                 core accesses with an error and records the reset
``ring_rst_n``   ring node and its side of the crossing reset, words in the       4 ``ring_clk`` cycles
                 node lost; the core keeps running
===============  ===============================================================  =======================================

The core reset must last four ring cycles so that the ring node sees it and
records it, and sixteen core cycles so that the synchronizer, the gated
registers and the core side of the crossing are cleared. What each port loses
at a reset is given in the interface specification.

6.3 Scan
--------

Scan flops replace every flop except those of the reset synchronizers and the
ring crossing synchronizers. Eight chains, whose lengths differ by at most
one flop, are stitched by location after global placement, each running from ``scan_in[i]`` through a
port buffer, along a strip of the core from west to east, back to
``scan_out[i]``. The ``ring_clk`` flops open the chain whose strip holds their
centre, and pass to its ``clk`` flops once, through a lockup latch clocked by
``ring_clk`` and open while it is low, so that every chain ends on a ``clk``
flop. The kit's scan flops have only an inverted output, so a chain of odd
length returns its input inverted. In ``shift`` both clocks are driven in phase
at 100 MHz. In ``scan_mode`` the reset synchronizers pass the reset pins
through, and ``scan_en`` enables every clock gate through its test enable.

7. Implementation
=================

7.1 Floorplan
-------------

The die is a rectangle 1.6 wide by 1 tall. Utilization is the standard-cell area
plus the macro area, over the core area, taken from the synthesized netlist, and
is 52%. The macro area is 22,160 um2. The outline is derived from the measured
cell area and fixed at RTL freeze.

Data flows west to east, so the regions follow it, as the table below shows.

========  ============================================================================
Region    Contents
========  ============================================================================
west      a 15 um strip of ``orx`` input registers at the edge, then the capture SRAMs
          in two columns of four, the west column mirrored so that both face one channel
          that holds the capture and correlator logic
centre    DPD port and weight SRAMs in the north, tracker, gain SRAM, corrector,
          sequencer and registers in the middle, ring node near the clock pin in the
          south, excitation SRAMs, accumulation SRAM and power unit at the east side
east      steering banks in four columns of two, paired so that each pair faces one
          channel that holds half of the lanes, then a 15 um strip of ``wt`` and ``res``
          port registers at the edge
========  ============================================================================

The macro columns stand on the south core edge and leave a 16 um strip on the
north for tap cells. Macros are placed in R0 or MY only, with their pin edge
facing the logic that uses them. Signal routing uses M1 to M7. One of every three
M7 tracks is kept free for the fronthaul buses of the top level by routing
obstructions. The 512-bit excitation bus and the steering selects therefore route
on M5 and M6 over the macros.

7.2 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps (each M6 strap under an M8 strap
of its own net) that also reach the SRAM power
pins, and an M8 and M9 mesh whose M9 straps are the block's supply pins. Static IR
drop must stay within 2% per rail with the SRAMs at 3.0 mW (256x128), 2.0 mW
(256x64), 2.5 mW (64x256) and 0.6 mW (64x28). The sign-off command adds 0.2 mW
to each 256x128 on top of the Liberty power of the kit's views, so that each
instance carries at least its figure. The table below gives the power of each
type in the IR analysis, read from the command's instance power list (run
grid2, and equal in runs pass2 and pass4). Every SRAM clock is free, so no
instance falls below its figure.

================  =====  =====================  ==============
SRAM              Count  IR power, each (mW)    Specified (mW)
================  =====  =====================  ==============
fakeram_256x64    11     2.82                   2.0
fakeram_256x128   8      3.02                   3.0
fakeram7_64x256   2      2.84 to 2.85           2.5
fakeram7_64x28    1      2.82                   0.6
================  =====  =====================  ==============

7.3 Timing budget
-----------------

At SS the period leaves about 770 ps of logic and wire after 30 ps of setup
uncertainty, about 125 ps of clock-to-output and 33 ps of setup of a scan flop,
and 5% OCV on data and on the unshared clock. A ``fam`` is split after its
carry-save tree. A select or control signal with a fanout over 64 comes from
one register, because synthesis merges equal register copies, and the flow's
repair buffers its fanout after placement. The worst paths of run pass1 were
port paths, not such fanouts. Port inputs of 400 to 500 ps leave about 410
to 510 ps for the wire to the first register.

7.4 RTL freeze
--------------

The RTL is frozen at commit ``e14fa1a``. The outline that 52% utilization of
the synthesized netlist and the 1.6:1 aspect give is fixed with it, as the
table below shows. Later RTL changes need a reason from a report, a review
finding or a failing test.

=========================================  ============================
Figure                                     Value
=========================================  ============================
Die                                        327.024 x 204.390 um
Core                                       320.112 x 200.070 um
Standard cells at synthesis                93,624 cells, 11,143.2 um2
Macros                                     22 SRAMs, 22,160.5 um2
Utilization at the synthesized netlist     52.00%
=========================================  ============================

7.5 Compact derivative
----------------------

Release 2.0 is a new layout of the release 1.2 function in a smaller slot of
the chip floorplan: the same four edges and interfaces, a 1.6:1 rectangle at
65% starting utilization and a die of at most 53,800 um2. Its netlist is the
1.2 source copy synthesized with the 1.2 settings (``synth12``), and every
other target of this specification stands. Release 1.2 stays the design for
the 66,840 um2 slot.

The core is 65% utilization of the measured cell area plus the macros, at
1.6:1, snapped down to whole sites and rows. The die margin is eight rows
(2.16 um) on every side, which holds the pins and the outer straps and keeps
the SRAMs that stand on the south core edge with their pins on M4 tracks. At
this margin the die limit allows at most 11,484 um2 of cells, and the outline
script stops above that. The table below gives the derivation (make
``compact-place``, report ``2_outline.rpt``).

=========================================  ============================
Figure                                     Value
=========================================  ============================
Standard cells at synthesis                92,687 cells, 11,007.9 um2
Macros                                     22 SRAMs, 22,160.5 um2
Cell-area ceiling of the die limit         11,484.3 um2
Core                                       285.714 x 178.470 um
Die                                        290.034 x 182.790 um
Die area                                   53,015.3 um2 (at most 53,800)
Utilization at the synthesized netlist     65.05%
Strip above the macro columns              8.85 um
=========================================  ============================

The regions of the 1.0 floorplan are kept, and each channel is sized from the
cell area of the units that it holds. The flat netlist keeps no unit names on
its logic cells, so the areas come from a synthesis of the same source that
keeps the hierarchy, scaled to the flat total (``compact/unit_area.rpt``).
The table below gives the regions from west to east.

==================  ==========  ============  ====================================
Region              Width (um)  Cells (um2)   Contents
==================  ==========  ============  ====================================
west strip          15.0        little        ``orx`` input registers
capture channel     34.0        3,575         capture and correlator
centre              77.4        5,209         weights, gain, excitations and
                                              accumulation SRAMs, tracker,
                                              corrector, power unit, ports,
                                              registers, ring node
lane channels       2 x 22.0    2,233         the two evaluator lanes
east strip          15.0        little        ``wt`` and ``res`` port registers
==================  ==========  ============  ====================================

The capture channel of 1.0 (25 um) would be about 75% full at this height, so
it widens to 34 um at the centre's cost. The centre is then too narrow for the
accumulation SRAM to stand on the south edge beside the die middle, so it
hangs below the excitation SRAMs against the steering banks, and the south
edge from the east capture column to the first steering column is free for the
clock pin and the ring and test ports. The strip above the columns is 8.85 um
(32 full-width rows), since the stacked SRAMs stand two rows apart. The M5 and
M9 straps are centred on the core, so that no edge lies farther from a strap
than the other.

7.6 Speed grade
---------------

Release 3.0 is the release 1.2 function with ``clk`` at 1.1 GHz (909 ps) at
SS, in the slot and outline of releases 1.0 to 1.2. Every other target of
this specification stands, the port budgets in ps among them, since they are
the partner logic's and the top-level wire's share. The grid pass keeps its
bound in cycles, 262,144 / ``LANES`` + 2,000, which is 133,072 cycles or
121 us at two lanes.

The RTL is the 1.2 source copy with one change for each of six units, chosen
from the failing paths of the 1.2 netlist at 909 ps (run ``cost1``). A
``fam`` built with three stages registers its digit selects and its
multiplicand after the recoder, so that the recoder, the carry-save tree and
the adder each have a cycle. The table below gives the stage counts and what
moves.

==============================  ======  =============================================
Operator                        Stages  Effect
==============================  ======  =============================================
correlator products, squares    3       correlate phase ends one cycle later
corrector product               3       excitation writes and grid pass start one
                                        cycle later
lane products                   3       shadows load at edge 8 of a direction
power unit squares              3       unit starts one cycle earlier, P(d) as in 1.2
tracker products                2       as in 1.2
==============================  ======  =============================================

The lanes revisit each accumulator every 16 / ``LANES`` cycles, so their
extra stage costs no throughput.

In a slot that runs its correct phase, the third corrector stage starts the
grid pass one cycle later, so every result beat comes one cycle later than in
1.2. The first record is presented at ``slot_start`` + 1,591 against + 1,590,
and the last beat at + 132,153 against + 132,152. The changes of
``over_limit`` that records and the end of a pass cause move with the beats,
and so does every other port cycle that follows the end of the correct or
correlate phase, such as the rise of a ``dpd_gnt`` that waits for those
phases. A slot whose phases are skipped keeps the 1.2 cycles. The DPD read
latency, the fall of ``dpd_gnt``, the rise of ``over_limit`` after an ignored
``slot_start`` or a ``FORCE_OVER`` write, and edge 272 are those of 1.2.

Two beat entries stand ahead of the result port in place of the 68 output
flops that ``res_ready`` enables in 1.2. ``res_valid`` is a compare of the
write and read pointers of the entries, and ``res_data`` and ``res_last`` are
selected from the entries by a bit of the 2-bit read pointer combined with
``res_valid``. ``res_ready`` loads only that pointer, which
advances at each edge with ``res_valid`` and ``res_ready`` high, and the
clear of ``over_limit``, so the flag falls at the edge that transfers the last
beat of a clean pass. The beat stage writes an entry from registered state
alone. Under back-pressure the entries hold two beats where the 1.2 output
register holds one.

The slot fixes the outline, so utilization is a result of the netlist, not
a target. It is the standard-cell area of the synthesized netlist plus the
macro area, over the 64,044.8 um2 core. The outline script stops above 55%,
which allows 13,064 um2 of cells. The table below gives the figures of the
3.0 synthesis (run ``fast1``).

=========================================  ============================
Figure                                     Value
=========================================  ============================
Die                                        327.024 x 204.390 um
Core                                       320.112 x 200.070 um
Standard cells at synthesis                87,982 cells, 11,009.2 um2
Macros                                     22 SRAMs, 22,160.5 um2
Utilization at the synthesized netlist     51.79%
Cell-area ceiling at 55%                   13,064.2 um2
=========================================  ============================

At 909 ps about 680 ps remain for logic and wire after the uncertainty,
clock-to-output, setup and OCV. Placement repairs setup to a 40 ps margin
with ideal clocks, which covers what the tree, clock OCV and the wires took
between placement and route in releases 1.0 and 2.0.
