..
   ---------------------------------------------------------------------------
   interface.rst    Ports, registers and access rules of rpe
   ---------------------------------------------------------------------------

=========================================
Radiated-Power Estimator Interface
=========================================

1. Conventions
==============

The block has one core clock domain (``clk``) and one ring domain
(``ring_clk``). All core ports are sampled and driven at the rising edge of
``clk``, and every input and output of the west, north and east edges is
registered next to its pin, except ``res_ready`` and, in release 3.0, the
result outputs (section 2.2). A transfer on a valid/ready pair takes place at a
rising edge at which both are high. The source keeps valid high and its data
stable until the transfer. Cycle numbers count rising edges of the port's
clock. "Cycle n" is the clock period that ends with edge n, so a signal driven
in cycle n is sampled at edge n. Unless stated otherwise, a response that is
said to follow a request by k cycles is driven in cycle n + k when the request
is sampled at edge n.

Resets are asserted asynchronously at the pins and act synchronously inside.
From the third rising edge of ``clk`` after ``rst_n`` falls until it rises,
every core output but ``res_data`` and ``scan_out`` is zero. ``res_data`` is
not reset and is defined only while ``res_valid`` is high. ``scan_out`` is the
end of a scan chain and is defined only in shift mode. From the third rising
edge of ``ring_clk`` after ``ring_rst_n`` falls until it rises,
``ring_out_valid`` is low.

Edge 0 of the core is the first rising edge of ``clk`` at which ``rst_n`` is
high after a reset. Edge 0 of the ring is the first rising edge of ``ring_clk``
at which ``ring_rst_n`` is high after a reset.

2. Ports
========

2.1 Port list
-------------

The table below lists every port of ``rpe``.

====================  =====  =====  ============  ======================================================
Port                  Dir    Bits   Clock          Function
====================  =====  =====  ============  ======================================================
``clk``               in     1      --             core clock, 1.0 GHz
``rst_n``             in     1      --             core reset, low active
``ring_clk``          in     1      --             ring clock, 100 MHz
``ring_rst_n``        in     1      --             ring reset, low active
``scan_mode``         in     1      --             test mode, low in operation
``scan_en``           in     1      --             scan shift enable, low in operation
``scan_in``           in     8      --             scan chain inputs
``scan_out``          out    8      --             scan chain outputs
``orx0_valid``        in     1      ``clk``        path 0 sample valid
``orx0_chain``        in     6      ``clk``        path 0 observed chain
``orx0_fb``           in     32     ``clk``        path 0 feedback sample, I in [31:16]
``orx0_ref``          in     32     ``clk``        path 0 transmit reference sample
``orx1_valid``        in     1      ``clk``        path 1 sample valid
``orx1_chain``        in     6      ``clk``        path 1 observed chain
``orx1_fb``           in     32     ``clk``        path 1 feedback sample
``orx1_ref``          in     32     ``clk``        path 1 transmit reference sample
``dpd_req``           in     1      ``clk``        DPD engine requests the shared SRAMs
``dpd_gnt``           out    1      ``clk``        shared SRAMs granted
``dpd_valid``         in     1      ``clk``        DPD access request
``dpd_we``            in     1      ``clk``        DPD access is a write
``dpd_addr``          in     12     ``clk``        DPD word address
``dpd_wdata``         in     64     ``clk``        DPD write data
``dpd_rvalid``        out    1      ``clk``        DPD read data valid
``dpd_rdata``         out    64     ``clk``        DPD read data
``wt_valid``          in     1      ``clk``        table write valid
``wt_ready``          out    1      ``clk``        table write ready
``wt_addr``           in     13     ``clk``        table address
``wt_data``           in     64     ``clk``        table data
``res_valid``         out    1      ``clk``        result beat valid
``res_ready``         in     1      ``clk``        result beat ready
``res_last``          out    1      ``clk``        second beat of a record
``res_data``          out    64     ``clk``        result beat
``over_limit``        out    1      ``clk``        radiated power over the threshold
``slot_start``        in     1      ``clk``        one-cycle slot strobe
``ring_in_valid``     in     1      ``ring_clk``   ring input word valid
``ring_in_data``      in     16     ``ring_clk``   ring input word
``ring_out_valid``    out    1      ``ring_clk``   ring output word valid
``ring_out_data``     out    16     ``ring_clk``   ring output word
====================  =====  =====  ============  ======================================================

2.2 Port timing
---------------

Input and output delays are budgets measured from the mean clock arrival at the
registers. The table below gives them by edge.

======  ==================================  ============  =========================
Edge    Ports                               Clock         Input and output delay
======  ==================================  ============  =========================
west    ``orx0_*``, ``orx1_*``              ``clk``       400 ps
north   ``dpd_*``                           ``clk``       500 ps
east    ``wt_*``, ``res_*``,                ``clk``       450 ps
        ``over_limit``, ``slot_start``
south   ``ring_*``                          ``ring_clk``  4 ns
======  ==================================  ============  =========================

Each input is driven by a ``BUFx4_ASAP7_75t_L`` buffer, and each output drives
5 fF. These stand for the repeater at the neighbouring block and for its input
pin and wire stub.

``res_ready`` is the one input that is not registered first. Its only load is
the enable of the result output register, which sits next to the pins, because
a registered valid output cannot otherwise follow a ready that may fall in any
cycle. In release 3.0 two beat entries stand in place of that register.
``res_valid`` is a compare of the write and read pointers of the entries, and
``res_data`` and ``res_last`` are selected from the entries by a bit of the
read pointer combined with ``res_valid``. ``res_ready`` loads only the read
pointer and the clear of ``over_limit``. The output budget is that of the
table above.

3. Slot strobe and initialization
=================================

A ``slot_start`` sampled high at edge 272 or later, while no sequence runs, is
accepted and starts a slot. One sampled high earlier than edge 272 is ignored
and not counted. One sampled high while a sequence runs is ignored, counted in
``IGNORED`` and raises ``over_limit`` (section 6). The sequence of a slot runs
from its acceptance until both the grid pass has delivered its last beat and
the capture, correlate and track phases have ended or been skipped. A grid pass
starts when the correct phase ends, or at once when the slot's phases are
skipped. A ``slot_start`` sampled at the edge that transfers the last beat of a
pass finds that pass ended.

The weight port is ready and the DPD grant can be given from edge 272 on.

4. Observation inputs
=====================

A sample of path p is taken at each edge at which ``orxp_valid`` is high, in any
cycle. Samples outside a capture are ignored. When ``slot_start`` is accepted at
edge n, the capture of each path takes the samples of edges n + 1 and later. It
completes when 1,024 samples of one chain are stored by edge n + T, where T is
the register ``CAPTURE_TIMEOUT`` sampled at ``slot_start``, and is abandoned
otherwise. No capture runs when the slot's capture phases are skipped. The first sample taken gives the chain index. A sample with another
chain index restarts that capture with the new index, and is stored as sample 0.
A path whose capture times out is counted in ``TIMEOUTS`` and leaves its gain
unchanged. Both paths may capture the same chain, and the gain is then updated
twice, path 0 first.

The ports lose nothing at a ring reset. At a core reset, a capture in progress
is abandoned.

5. Weight and steering port
===========================

5.1 Address map
---------------

The table below gives the address map of ``wt_addr``.

==================  ==============  ================================================
Address             Target          Word
==================  ==============  ================================================
0x0000 to 0x01FF    beam weights    weight SRAM a[8], address a[7:0]
0x0200              commit          data ignored; closes the weight load
0x0201 to 0x0FFF    reserved        accepted and ignored
0x1000 to 0x1FFF    steering half   bank a[11:9], direction a[8:1], half a[0]
==================  ==============  ================================================

A weight word at address a holds two layers of one element in the layout of
the specification: element a[7:2], layers 8 a[8] + 2 a[1:0] in bits [31:0] and
8 a[8] + 2 a[1:0] + 1 in bits [63:32]. A steering word is 128 bits wide, so it is
written in two halves. Half 0 carries bits [63:0] and half 1 bits [127:64]. The
port keeps the data of the last accepted half 0, whatever its address, and that
data is zero after a core reset. When a
half 1 is accepted, the steering word made of that data and the kept half 0 is
written to the bank and direction that the half-1 address gives.

5.2 Flow control
----------------

Words are applied in the order of their acceptance. A weight word or a half 1
accepted at edge n, whose target is free, is written to its SRAM at edge n + 3,
and the words behind it follow at one a cycle. A word is held in the port, and
the words after it wait, while its target is busy:

* weight words and the commit, while the corrector runs, while the DPD engine
  holds the grant, and during initialization;
* steering halves, while a grid pass runs (section 3), and during
  initialization.

A steering word written during the correct phase is therefore used by the grid
pass that follows. A weight word that is still in the port when ``dpd_gnt``
rises is written after the grant falls, over any DPD write to that word.

``wt_ready`` is low while the port's buffer is full, during reset and before
edge 272. It is a registered output, and the port's buffer has room for every
word that it accepts.

5.3 Weight load
---------------

A weight load opens at the acceptance of a weight word (0x0000 to 0x01FF) and
closes at the acceptance of a commit. A DPD write to a weight word also opens
the load and sets ``STATUS.dpd_weights``, which the next commit clears. A DPD
weight write sampled at the edge that accepts a commit leaves the load open.
While a load is open at ``slot_start``, the slot's capture, correlate, track
and correct phases are skipped, the slot is counted in ``SKIPPED``, and the
grid pass evaluates the previous excitations. A weight word accepted at the
same edge as ``slot_start`` counts as open, and a commit accepted at that edge
closes the load first. A weight word accepted later waits in the port until the
correct phase has ended.

A word held in the port at a core reset is lost, and the load is closed.

6. Result port
==============

6.1 Records
-----------

Each grid pass sends 256 records, one for each direction in order 0 to 255. A
record is two beats, and the second is marked by ``res_last``. The table below
gives the beats.

=====  ===========  ==================================================================
Beat   Bits         Content
=====  ===========  ==================================================================
0      [63:56]      direction d
0      [55:48]      flags: bit 0 the new average exceeds the threshold, bit 1 the
                    slot's correct phase was skipped, so the excitations are from
                    an earlier slot or from initialization, bits 2 to 7 zero
0      [47:0]       P(d)
1      [63:0]       the new average S(d)
=====  ===========  ==================================================================

``res_valid`` stays high, with the beat stable, until the beat is transferred.
A stalled port stops the grid pass at a direction boundary, and no record is
lost.

6.2 Over-limit flag
-------------------

``over_limit`` is low after a core reset. It is high in the cycle in which the
first beat of a record with flag bit 0 set is first presented, and in every
later cycle until it falls. It can rise earlier, from the cycle after the
record enters the queue, which is two cycles before the beat is presented while
the port is ready. It can fall only at the end of a grid pass, and it is then
low from the cycle after the last beat of that pass is transferred if, and only
if, no record of the pass had flag bit 0 set, no ``slot_start`` was ignored and
``FORCE_OVER`` was zero in every cycle between that pass's start (section 3)
and its last beat. A ``slot_start`` that is ignored because a sequence runs
sets ``over_limit`` from the second cycle after it is sampled. ``FORCE_OVER``
raises the flag in the same way (section 9.3).

At a core reset the queue is emptied. A record of which the first beat was
transferred loses its second beat. After the reset the next record starts with
its first beat.

7. DPD port
===========

7.1 Grant
---------

The DPD engine raises ``dpd_req`` to borrow the capture and weight SRAMs.
``dpd_gnt`` rises while ``dpd_req`` is high, from edge 272 on, once no capture,
correlate or correct phase of the running sequence is still to come or in
progress. When nothing holds it, ``dpd_gnt`` rises two cycles after ``dpd_req``
is first sampled high. It is never taken back while ``dpd_req`` is high, except
by a core reset. It falls within two cycles after ``dpd_req`` is sampled low.
The engine issues requests only while it sees ``dpd_gnt`` high, and must not
issue them in the cycle in which it lowers ``dpd_req``.

When ``slot_start`` is accepted at edge n, the slot skips its capture,
correlate, track and correct phases, and is counted in ``SKIPPED``, if
``dpd_gnt`` is high in cycle n + 1. Otherwise the grant does not rise until those
phases have ended, and a ``dpd_req`` that is waiting is granted then.

7.2 Access
----------

A request is sampled at an edge at which ``dpd_valid`` and ``dpd_gnt`` are high.
A request with ``dpd_valid`` high and ``dpd_gnt`` low is ignored. One request
can be issued every cycle. The table below gives the address map of
``dpd_addr``.

==================  ===================  ======================================
Address             Target               Word
==================  ===================  ======================================
0x000 to 0x7FF      capture SRAMs        SRAM a[10:8], address a[7:0]
0x800 to 0x9FF      weight SRAMs         SRAM a[8], address a[7:0]
0xA00 to 0xFFF      reserved             writes ignored, reads return zero
==================  ===================  ======================================

A write (``dpd_we`` high) takes ``dpd_wdata`` and has no response. A read
sampled at edge n returns ``dpd_rdata`` with ``dpd_rvalid`` high in cycle
n + 3, that is, sampled by the engine at edge n + 3. Reads return in request
order, and a read after a write to the same word returns the new data.

At a core reset, ``dpd_gnt`` and ``dpd_rvalid`` are low from the second ``clk``
edge after ``rst_n`` falls, so no read returns after that edge.

8. Register ring
================

8.1 Packets
-----------

The ring carries packets of four 16-bit words on consecutive ring cycles with
``ring_in_valid`` high: header, address, data high and data low. A packet is
framed by counting four words from a word that follows a cycle with
``ring_in_valid`` low, or from the word after the fourth word of the packet
before it. A packet that is cut short by a cycle with ``ring_in_valid`` low
leaves unchanged and is neither answered nor done. After a ring reset the node
takes a word as a header only after it has seen a cycle with ``ring_in_valid``
low. It samples words from ring edge 0 on, so a header can come at ring edge 1
after a cycle with ``ring_in_valid`` low at edge 0.

The table below gives the header.

=========  ========================================================================
Bits       Field
=========  ========================================================================
[15:14]    kind: 0 read request, 1 write request, 2 response, 3 other
[13:8]     node address; this node is 0x05
[7:4]      status in a response: 0 done, 1 busy, 2 core in reset, 3 no answer
[3:0]      tag, returned unchanged
=========  ========================================================================

Every word that the node receives leaves ``ring_out_data`` exactly 10 ring
cycles after it was sampled, so the node never reorders or merges packets. A
packet of another kind or for another node leaves unchanged. A request for this
node leaves as its response: kind 2, status set, node address and tag unchanged,
address unchanged, and the data of a read (the data of a write is returned
unchanged). A response with status 1, 2 or 3 carries the request's data words
unchanged.

8.2 Crossing into the core
--------------------------

A request for a core register (address below 0xFF00) opens the crossing when
its fourth word is sampled, if the crossing is closed and the core is out of
reset. The crossing is a four-phase request and acknowledge handshake through
two-stage synchronizers, with the address and data held stable. The access is
done in the core once. The response then has status 0, and a read returns the
register. The crossing closes at most 14 ring cycles after it opened while
``clk`` runs, so a request whose fourth word comes 14 or more ring cycles after
the fourth word of the request that opened the crossing finds it closed.

A request for a core register that finds the crossing open is answered with
status 1 and is not done, and should be sent again. One that arrives while the
core is in reset is answered with status 2 and is not done. If the core has not
answered before the response must leave, the status is 3, and the access may
still be done.

``clk`` may stop while ``rst_n`` is high. A core access in the crossing is then
answered with status 3, and later core accesses with status 1. Once ``clk``
runs again, accesses are answered normally.

Requests at addresses 0xFF00 and above are answered by the node itself, without
the crossing, with status 0. Address 0xFF00 is the node status, with bit 0 set
when the core has been reset since the bit was last cleared (a write with bit 0
set clears it) and bit 1 high while the core is in reset. A ring reset clears
bit 0, which is set again at once if the core is still in reset. A write cannot
clear bit 0 while the core is in reset. Other addresses read zero.

8.3 Resets
----------

While the ring domain is in reset, ``ring_out_valid`` is low, and words in the
node are lost. A core access whose crossing was open at a ring reset may or may
not be done. At a core reset the node goes on forwarding, and a crossing that is
open is answered with status 2 unless the core had already answered, and closes.
After the core reset ends, the core does not perform a request that was raised
before the reset.

9. Registers
============

9.1 Register map
----------------

Registers are 32 bits wide and are reached over the ring. The table below lists
them. Counters saturate at 0xFFFF and are cleared by a write of any value.
Reads of unlisted addresses return zero, and writes to them are ignored. Bits
outside the listed fields read zero, and writes to them are ignored.

=======  ====================  ======  ============  ==================================================
Address  Name                  Access  Reset         Fields
=======  ====================  ======  ============  ==================================================
0x0000   ``ID``                R       0x52504531    block identifier
0x0001   ``CONTROL``           RW      0x000000A8    [3:0] step size s; [8:4] averaging window m, 0 to
                                                     16 (a larger value is stored as 16);
                                                     [9] ``FORCE_OVER``, ``over_limit`` forced high
                                                     (release 1.2)
0x0002   ``CAPTURE_TIMEOUT``   RW      0x00001000    [15:0] capture limit in cycles
0x0003   ``THRESHOLD_LOW``     RW      0xFFFFFFFF    threshold bits [31:0]
0x0004   ``THRESHOLD_HIGH``    RW      0xFFFFFFFF    threshold bits [63:32]
0x0005   ``STATUS``            R       0x00000000    [0] ``over_limit``; [1] initialization done;
                                                     [2] weight load open; [3] ``dpd_weights``;
                                                     [4] DPD grant held; [5] sequence running;
                                                     [6] last slot used earlier excitations
0x0006   ``SLOTS``             RC      0x00000000    [15:0] accepted slots
0x0007   ``IGNORED``           RC      0x00000000    [15:0] ignored ``slot_start`` pulses
0x0008   ``SKIPPED``           RC      0x00000000    [15:0] slots whose capture to correct phases
                                                     were skipped
0x0009   ``TIMEOUTS``          RC      0x00000000    [15:0] path 0 capture timeouts; [31:16] path 1
0x000A   ``OVER_COUNT``        R       0x00000000    [8:0] records of the last completed grid pass
                                                     with flag bit 0 set, 0 to 256 (release 1.1)
0x000B   ``OVER_SEEN``         RC      0x00000000    [0] ``over_limit`` has been high since the last
                                                     write to this address (release 1.1)
=======  ====================  ======  ============  ==================================================

The step size, the averaging window, the capture timeout and the threshold are
sampled at ``slot_start``, so a write during a slot takes effect in the next
slot. ``FORCE_OVER`` is not sampled and takes effect in the cycle after the
write (section 9.3).

9.2 Over-limit status
---------------------

``OVER_COUNT`` and ``OVER_SEEN`` exist from release 1.1. Release 1.0 returns
zero for both addresses and ignores writes to them.

``OVER_COUNT`` counts the records of a grid pass whose flag bit 0 is set (result
port, beat 0, bit 48). It changes once for each pass, at edge n + 1, where edge
n transfers the last beat of the pass (the second beat of direction 255). A read
whose core access is taken at edge n + 1 or earlier returns the previous count,
and one taken later returns the new count. The core access of a ring read
follows the fourth word of its request by several ring cycles and is not seen
at the ports, so a read near the end of a pass returns either count, never a
count of part of a pass. The counts of passes that follow one another are not
added, and a pass accepted at edge n or n + 1 leaves the copy of the pass
that ended undisturbed.

The count covers every record of the pass however long the result port stalls,
since the copy waits for the last beat. A slot whose capture to correct phases
are skipped still sends a full pass and updates ``OVER_COUNT``. An ignored
``slot_start`` changes neither register, but it raises ``over_limit`` and so
sets ``OVER_SEEN``. A core reset sets both registers to zero, and a pass cut
short by it leaves ``OVER_COUNT`` at zero until the first complete pass after
the reset.

``OVER_SEEN`` bit 0 is set at each edge at which ``over_limit`` is high, so it
reads one from the cycle after ``over_limit`` rises. A write of any value
clears it at the edge of its core access, but if ``over_limit`` is high at that
edge the bit stays set. A read that follows a clearing write therefore shows
one when ``over_limit`` is still high or has been high since the write. A ring
reset alone changes neither register.

9.3 Over-limit force
--------------------

``FORCE_OVER`` (``CONTROL`` bit 9) exists from release 1.2. Releases 1.0 and
1.1 read bit 9 as zero and ignore it in writes. Bring-up and the radio's
periodic self-test set the bit to show that the EIRP limiter acts on
``over_limit`` without the radio radiating over the limit. The bit can only
raise the flag and cannot hide a flag raised by the averages.

Every write to ``CONTROL`` loads the bit from bit 9 of its data at the edge of
its core access, together with the step size and the window, and a read returns
it in bit 9. When the core access of a write that sets the bit is taken at edge
n, ``over_limit`` is high from cycle n + 2 and stays high for as long as the
bit is one. A grid pass during which the bit was one in any cycle between the
pass's start (section 3) and its last beat does not lower ``over_limit`` at its
end. After a write that clears the bit, ``over_limit`` falls at the end of the
first pass that meets the conditions of section 6.2.

The records, their flag bits and ``OVER_COUNT`` do not depend on the bit.
``STATUS`` bit 0 follows ``over_limit``, and ``OVER_SEEN`` is set through
``over_limit`` as for any other cause. A core reset clears the bit, and a ring
reset alone leaves it unchanged.

10. Summary of shared resources
===============================

The table below gives the outcome wherever two requests can meet on one address
or resource.

=============================================  ==============================================================
Meeting                                        Outcome
=============================================  ==============================================================
DPD grant against the sequencer                grant only when no capture, correlate or correct phase is to
                                               come; a slot with the grant held skips them and is counted
weight write against the corrector             the word waits in the port until the correct phase ends
weight load open at ``slot_start``             capture to correct skipped; previous excitations are used
weight write at the ``slot_start`` edge        counts as open; the phases are skipped
DPD write to a weight word                     opens a weight load; correct is skipped until a commit
weight word in the port against a DPD write    written after the grant falls, over any DPD write to that word
steering write against a grid pass             the half waits in the port until the pass ends
two tracker updates of one element             path 0 first; the second reads the gain the first wrote
result back-pressure                           the pass waits at a direction boundary; nothing is lost
``slot_start`` during a sequence               ignored, counted, ``over_limit`` raised
clearing write to ``OVER_SEEN`` with           the bit stays set
``over_limit`` high
read of ``OVER_COUNT`` at the end of a pass    the previous or the new count, each of one whole pass
``CONTROL`` written for the step size or the   each write loads all three fields; a write for the self-test
window, and for ``FORCE_OVER``                 carries the current step size and window, and one with bit 9
                                               at zero ends a force
``FORCE_OVER`` set for bring-up or the         the limiter sees ``over_limit`` high; normal operation returns
periodic self-test                             only after software clears the bit, at the end of the first
                                               pass that meets section 6.2
``FORCE_OVER`` cleared during a pass over      the flag stays high until a pass meets section 6.2; a force
the threshold                                  cannot hide a flag
chain-index change during a capture            that path restarts with the new chain
capture timeout                                that path is skipped; its gain is unchanged
ring packet while the crossing is open         answered busy, not done
ring packet while the core is in reset         answered with status 2, not done
=============================================  ==============================================================

The table below gives what each port loses at a core reset.

=================  ===============================================================
Port               Lost at a core reset
=================  ===============================================================
observation        the capture in progress
weight and table   the words held in the port; the weight load closes
result             the queued records and the second beat of a started record; the
                   count of the pass in progress (``OVER_COUNT`` and ``OVER_SEEN``
                   read zero)
DPD                the grant and every read in flight
ring               nothing; core accesses are answered with status 2 meanwhile
=================  ===============================================================
