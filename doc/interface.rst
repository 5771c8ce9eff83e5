.. ============================================================================
.. interface.rst  Ports, flit formats, link rules and registers
.. ============================================================================

======================================
Anglesey-CXLSA Interface Specification
======================================

1 Interfaces
============

The adapter has four interfaces. The host link port exchanges 528-bit flits
with the PCS at the host's rate, one flit per link cycle each way. The
emulator port carries the same messages at the emulator's pace over four
valid/ready channels on eclk. The register port is a four-phase request and
acknowledge port on rclk. The test port serves scan shift only. This document
gives every rule that can be seen at these ports. Sizes, clocks and timing
targets are derived in the Anglesey-CXLSA Specification.

The flit follows the 68-byte CXL.mem flit, four 16-byte slots and a 16-bit CRC
[CMP]_ (section 3.8.3), less the two ARB/MUX bytes that the PCS strips. The
reference documents define no field inside the slots. The following are the
project's own definitions: the flit header fields, the message header layout,
the slot and data flit formats, the control flits and their framing, the
CRC-16 polynomial, seed and bit order, the credit encodings and windows, the
initialization sequence and the register map.

2 Ports
=======

Reset values are the values while the port's domain is in reset. A bus is
listed once with its width. The link clock is lclk32 in mode func32 and lclk16
in mode func16, and link ports are timed against that clock at the pins.

2.1 Clocks and resets
---------------------

The clock and reset ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lclk32``
     - in
     - 1
     - n/a
     - 1.0 GHz link clock from the PCS, used in func32
   * - ``lclk16``
     - in
     - 1
     - n/a
     - 500 MHz link clock from the PCS, used in func16
   * - ``eclk``
     - in
     - 1
     - n/a
     - 250 MHz emulator clock, asynchronous
   * - ``rclk``
     - in
     - 1
     - n/a
     - 100 MHz register-port clock, asynchronous
   * - ``sclk``
     - in
     - 1
     - n/a
     - 100 MHz scan shift clock, mode shift only
   * - ``rst_lnk_n``
     - in
     - 1
     - async
     - link domain reset, active low
   * - ``rst_emu_n``
     - in
     - 1
     - async
     - eclk domain reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - register-port reset, active low

2.2 Host link port
------------------

The host link port is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 10 51

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``lnk_rx_valid``
     - in
     - 1
     - link
     - n/a
     - a received flit is on ``lnk_rx_flit`` in this cycle
   * - ``lnk_rx_flit``
     - in
     - 528
     - link
     - n/a
     - received flit, payload in [511:0], CRC in [527:512]
   * - ``lnk_tx_valid``
     - out
     - 1
     - link
     - 0
     - a flit is offered on ``lnk_tx_flit``
   * - ``lnk_tx_flit``
     - out
     - 528
     - link
     - undefined
     - offered flit, same layout
   * - ``lnk_tx_ready``
     - in
     - 1
     - link
     - n/a
     - the PCS takes the offered flit at this edge
   * - ``lnk_retrain``
     - in
     - 1
     - link
     - n/a
     - high while the PCS is in Recovery
   * - ``lnk_ll_up``
     - out
     - 1
     - link
     - 0
     - link layer out of reset and its queues flushed, flits may move
   * - ``lnk_retrain_req``
     - out
     - 1
     - link
     - 0
     - asks the PCS for Recovery after unanswered retry requests
   * - ``lnk_rate16_sel``
     - out
     - 1
     - link
     - undefined
     - rate selected by the root multiplexer, 1 for 16 GT/s
   * - ``pcs_rate16``
     - in
     - 1
     - async
     - n/a
     - rate wanted by the PCS, 1 for 16 GT/s

``lnk_rate16_sel`` and ``lnk_retrain_req`` are meaningful only while ``lnk_ll_up``
is high, and the PCS ignores them otherwise.

2.3 Emulator port
-----------------

The emulator port is listed in the following table. All its ports are on eclk.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 10 53

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``emu_m2s_hdr_valid``
     - out
     - 1
     - 0
     - an M2S header is offered
   * - ``emu_m2s_hdr_ready``
     - in
     - 1
     - n/a
     - the emulator takes the M2S header
   * - ``emu_m2s_hdr_data``
     - out
     - 96
     - undefined
     - M2S message header (Req or RwD)
   * - ``emu_m2s_hdr_poison``
     - out
     - 1
     - undefined
     - copy of header bit 3
   * - ``emu_m2s_dat_valid``
     - out
     - 1
     - 0
     - an M2S data beat is offered
   * - ``emu_m2s_dat_ready``
     - in
     - 1
     - n/a
     - the emulator takes the beat
   * - ``emu_m2s_dat_data``
     - out
     - 128
     - undefined
     - beat of an RwD line
   * - ``emu_m2s_dat_poison``
     - out
     - 1
     - undefined
     - the line is poisoned, same on all four beats
   * - ``emu_s2m_hdr_valid``
     - in
     - 1
     - n/a
     - an S2M header is offered
   * - ``emu_s2m_hdr_ready``
     - out
     - 1
     - 0
     - the block takes the S2M header
   * - ``emu_s2m_hdr_data``
     - in
     - 96
     - n/a
     - S2M message header (NDR or DRS)
   * - ``emu_s2m_hdr_poison``
     - in
     - 1
     - n/a
     - header poison, combined with header bit 3
   * - ``emu_s2m_dat_valid``
     - in
     - 1
     - n/a
     - an S2M data beat is offered
   * - ``emu_s2m_dat_ready``
     - out
     - 1
     - 0
     - the block takes the beat
   * - ``emu_s2m_dat_data``
     - in
     - 128
     - n/a
     - beat of a DRS line
   * - ``emu_s2m_dat_poison``
     - in
     - 1
     - n/a
     - this beat is poisoned
   * - ``emu_m2s_viral``
     - out
     - 1
     - 0
     - the host has signalled viral
   * - ``emu_s2m_viral``
     - in
     - 1
     - n/a
     - the emulated device is viral

2.4 Register port
-----------------

The register port is listed in the following table. All its ports are on rclk.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``cfg_req``
     - in
     - 1
     - n/a
     - request, held until ``cfg_ack`` rises
   * - ``cfg_write``
     - in
     - 1
     - n/a
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - n/a
     - byte address of a 32-bit register
   * - ``cfg_wdata``
     - in
     - 32
     - n/a
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - 0
     - acknowledge, held until ``cfg_req`` falls
   * - ``cfg_rdata``
     - out
     - 32
     - undefined
     - read data, valid while ``cfg_ack`` is high after a read

2.5 Test port
-------------

The test port is listed in the following table. In the functional modes
``test_mode`` and ``scan_en`` are held at 0.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects sclk on every tree and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - sclk
     - 1 shifts the chains and opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - sclk
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - sclk
     - chain outputs, defined in mode shift only

While ``test_mode`` and ``scan_en`` are both high, the gated clock of every
clock gate must follow its clock, whatever its functional enable, because each
register behind a gate must shift on every sclk edge.

3 Flits
=======

3.1 Layout
----------

A flit is 528 bits. ``flit[511:0]`` is the payload and ``flit[527:512]`` the CRC.
Slot k (k = 0 to 3) is ``flit[128k+127:128k]``. There are three kinds of flit.

* A header flit (H) carries up to four message headers. Slot k holds message
  header k in its bits [127:32] and 32 auxiliary bits in [31:0]. The auxiliary
  bits of slot 0 are the flit header, with ctl = 0. Those of slots 1 to 3 are
  sent as zero and ignored.
* A data flit (D) carries one 64-byte line. Slot b is emulator beat b (beat 0
  in bits [127:0]). A data flit has no flit header and is known only from the
  framing in section 3.5.
* A control flit (C) has its flit header in ``flit[31:0]`` with ctl = 1. Every
  other payload bit is zero except the fields that its kind uses.

3.2 Flit header
---------------

The flit header occupies ``flit[31:0]`` of header and control flits. Its fields
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 0
     - ctl
     - 0 header flit, 1 control flit
   * - 3:1
     - kind
     - control flits: 0 IDLE, 1 LLCRD, 2 RETRY_REQ, 3 RETRY_ACK, 4 INIT, 5 to 7
       reserved. Header flits: 0
   * - 4
     - viral
     - the sender is viral, in header flits and every control flit
   * - 5
     - ack_valid
     - ack_seq is meaningful, in H and LLCRD only
   * - 13:6
     - ack_seq
     - cumulative: every retryable flit up to and including this sequence
       number was received in order, in H and LLCRD only
   * - 17:14
     - crd0
     - credits returned, 0 to 15, in H and LLCRD only. Block to host: M2S Req.
       Host to block: S2M NDR
   * - 21:18
     - crd1
     - credits returned, 0 to 15, in H and LLCRD only. Block to host: M2S RwD.
       Host to block: S2M DRS
   * - 29:22
     - eseq
     - RETRY_REQ: the sequence number the requester expects next. RETRY_ACK:
       the eseq of the request it answers. Zero otherwise
   * - 31:30
     - retry
     - RETRY_REQ: the requester's request count modulo 4, advanced for every
       RETRY_REQ it sends, timer resends included, and 0 in the first
       RETRY_REQ after a link reset. RETRY_ACK: the retry number of the
       request it answers. Zero otherwise

3.3 Message header and slots
----------------------------

The message header is 96 bits, the same in a slot and on the emulator header
channels. Its fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - class
     - 0 empty slot, 1 M2S Req, 2 M2S RwD (a line follows), 3 S2M NDR, 4 S2M
       DRS (a line follows), 5 to 7 reserved
   * - 3
     - poison
     - message poison, for RwD and DRS the line is poisoned
   * - 7:4
     - opcode
     - passed through
   * - 23:8
     - tag
     - passed through
   * - 75:24
     - address
     - line address, passed through
   * - 95:76
     - meta
     - passed through

Slots are decoded in order 0 to 3, and any slot may be empty (slot 0
included). Toward the block a slot whose class is not 1 or 2 is dropped and
counts nothing. The block passes headers through unchanged in both directions,
except that it sets the poison bit of an S2M header received with
``emu_s2m_hdr_poison`` set and of a DRS header whose line is poisoned (section
5.4).

3.4 Control flits
-----------------

The fields that each flit type carries are given in the following table. A
field marked zero is sent as zero.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 10 14 12 10 24

   * - Flit
     - ctl
     - kind
     - viral
     - ack fields
     - crd0, crd1
     - eseq
     - Retryable
   * - H
     - 0
     - 0
     - yes
     - yes
     - yes
     - zero
     - yes
   * - D
     - none
     - none
     - none
     - none
     - none
     - none
     - yes
   * - IDLE
     - 1
     - 0
     - yes
     - zero
     - zero
     - zero
     - no
   * - LLCRD
     - 1
     - 1
     - yes
     - yes
     - yes
     - zero
     - yes
   * - RETRY_REQ
     - 1
     - 2
     - yes
     - zero
     - zero
     - yes
     - no
   * - RETRY_ACK
     - 1
     - 3
     - yes
     - zero
     - zero
     - yes
     - no
   * - INIT
     - 1
     - 4
     - yes
     - zero
     - zero
     - zero
     - no

A receiver acts on a control flit only if its CRC is good, its kind is 0 to 4
and every bit outside the fields of its kind is zero. A control flit with a
good CRC that fails this test is ignored, and it is not a CRC error. In a header
flit the receiver ignores kind, eseq, the reserved bits and the auxiliary bits
of slots 1 to 3.

3.5 Data flits and framing
--------------------------

A header flit whose slots hold n data-bearing headers (RwD toward the block, DRS
toward the host) is followed by exactly n data flits, one line each, in slot
order. A header flit and its data flits form a data group. No other flit, not
even a control flit, is sent inside a data group, though cycles with the valid
low may fall between its flits. The receiver takes a flit as data only because
the framing owes it one. Note that a receiver waiting for a retry (section 4.5)
has lost the framing, so it takes a data flit whose payload happens to be a
well-formed control flit as one. The testbench must not send a line that forms
a RETRY_REQ, a RETRY_ACK or a control flit with viral = 1.

3.6 CRC-16
----------

The CRC uses the polynomial 0x1F053 (x^16 + x^15 + x^14 + x^13 + x^12 + x^6 +
x^4 + x + 1), seed 0xFFFF, no reflection and no final XOR. It is computed over
payload bits 511 down to 0, bit 511 first, and the register's bit 15 lands in
``flit[527]``. The reference loop is the following.

.. code-block:: systemverilog

   crc = 16'hFFFF;
   for (int i = 511; i >= 0; i--) begin
     feedback = crc[15] ^ payload[i];
     crc = {crc[14:0], 1'b0};
     if (feedback)
       crc = crc ^ 16'hF053;
   end

The check values in the following table were computed with this loop. The
payload is given as a number, bit 0 being ``flit[0]``.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Payload ``flit[511:0]``
     - CRC ``flit[527:512]``
   * - all zero
     - 0x9D1D
   * - IDLE, viral 0 (0x1)
     - 0x6D4E
   * - INIT, viral 0 (0x9)
     - 0x2E9A
   * - LLCRD, crd0 = 15, crd1 = 15, no acknowledgment (0x3FC003)
     - 0x33C7
   * - all ones
     - 0xE54B

4 Link operation
================

4.1 Transfers at the host port
------------------------------

A received flit is taken at each rising link clock edge with ``lnk_rx_valid``
high. The receive side has no ready and takes every flit. A flit is sent at each
rising edge with ``lnk_tx_valid`` and ``lnk_tx_ready`` both high. While it is not
taken, ``lnk_tx_valid`` stays high and ``lnk_tx_flit`` stays unchanged, except
that a RETRY_ACK offered when ``lnk_retrain`` rises becomes an IDLE (section
4.5). While
``lnk_ll_up`` is high the block offers a flit in every cycle, an IDLE or INIT flit
when it has nothing else. A receiver must still accept cycles without a flit
anywhere, because the link rules allow them.

The PCS moves flits only while ``lnk_ll_up`` is high and ``lnk_retrain`` is low.
Each time ``lnk_retrain`` rises, it stays high for at least two link cycles.
In any other cycle it holds ``lnk_rx_valid`` and ``lnk_tx_ready`` low, and the
block ignores ``lnk_rx_valid``. While ``lnk_ll_up`` is low the PCS keeps the host
link out of L0, so the host link layer restarts with the block's.

4.2 Initialization
------------------

``lnk_ll_up`` rises once the link domain is out of reset and the flush of its
queues has ended, before any INIT flit is exchanged (SR-3). CXL initializes its
link layer only after the physical link has reached L0 [CMP]_ (section 1.3), so
the PCS needs ``lnk_ll_up`` high to bring the link up at all. From then each side
sends INIT flits in place of IDLE until its receiver has taken one flit with a
good CRC, of any kind. From that flit on its transmitter is up and sends normal
flits. The receiver needs no INIT state. Its expected sequence starts at 0, a CRC
error starts the normal retry, and INIT flits that arrive later are ignored,
except that their viral bit sets ``viral_rx`` (section 4.7).

At initialization the block owes the host its whole credit windows, 16 Req and
16 RwD credits. It returns them in its first H or LLCRD flits, at most 15 of a
class in one flit. The block holds no S2M credit until the host grants some.

4.3 Sequence numbers and acknowledgments
----------------------------------------

Sequence numbers are 8 bits. The retryable flits (H, D and LLCRD) take
consecutive numbers, starting at 0 after initialization. The numbers are
implicit and never sent. The sender keeps every retryable flit in its retry
buffer until it is acknowledged. The block holds at most 255 unacknowledged
flits. It starts a data group of 1 + n flits only while the outstanding flits
plus the group come to at most 254, so that one entry is left for an LLCRD,
and it sends an LLCRD only while fewer than 255 are outstanding.

Entries are freed by a received ack_seq, which is cumulative, and by a received
RETRY_REQ, which frees eseq - 1 and older. An ack_seq frees entries only if it
falls inside the window of outstanding flits, compared modulo 256, so an old
ack_seq in a replayed flit changes nothing.

Acknowledgments and credits ride only in H and LLCRD flits. Every H and LLCRD
flit the block sends carries ack_valid = 1 and ack_seq = eseq - 1 once any
retryable flit has been received since reset, and ack_valid = 0 before that,
when ack_seq is ignored. Both are taken when the flit is chosen, so flits held
by ``lnk_tx_ready`` low can carry an older ack_seq. The block sends an LLCRD at its first free transmit
cycle when an acknowledgment is pending for a received H or D flit, or when
credits are pending. Received LLCRDs alone set no such need until 32 or more
received retryable flits, LLCRDs included, are not yet acknowledged by a flit
sent. An LLCRD then goes out at the first free transmit cycle, within the bound
of section 4.6 counted from the flit that made the count 32. Both sides follow this rule, so an exchange
of LLCRDs dies out instead of filling a retry buffer.

4.4 Credits
-----------

Credits are returned as counts in crd0 and crd1 of H and LLCRD flits, 0 to 15
each. The credit rules are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Class
     - Window
     - Rule
   * - M2S Req
     - 16
     - the host spends one per Req header. The block returns one when a Req
       header leaves its staging buffer for the Req queue
   * - M2S RwD
     - 16
     - the host spends one per RwD header, which covers its line. The block
       returns one when an RwD header leaves staging for the RwD queue and the
       write-data lines in use plus the lines owed stay below 64. With the
       emulator taking no M2S data, the host can have at most
       64 + XFIFO_DEPTH + 2 RwD lines in the block
   * - S2M NDR
     - 255
     - the host grants them in crd0. The block sends an NDR only while holding
       an NDR credit
   * - S2M DRS
     - 255
     - the host grants them in crd1. The block sends a DRS only while holding
       a DRS credit

The host must never hold more M2S credits than the windows, and the block does
not check it. The host never has more than 255 S2M credits of a class
outstanding. Credits in a flit count only if the receiver processes the flit
in order. A flit discarded during a retry and then replayed is counted once.

4.5 Retry and replay
--------------------

The receiver is in its normal state or waiting for a retry. In the normal state
it processes each good flit by its framing (the data flits owed by the last
header flit first, otherwise by its flit header), and each good retryable flit
advances eseq. A flit with a bad CRC is discarded and the receiver starts
waiting. It sends RETRY_REQ(eseq) once, as soon as its transmitter is at a data
group boundary. While waiting it discards every flit except good RETRY_REQ and
RETRY_ACK flits, and it stops waiting at a good RETRY_ACK whose eseq and retry
number both equal those of its latest RETRY_REQ. An earlier RETRY_ACK, and the
replay behind it, is discarded like any other flit. This matters after a timer
resend, because the peer then serves the request twice, and without the retry
number the second replay would be taken as new flits and duplicated. For the
same reason a RETRY_ACK is discarded while a resend is pending or while the
latest RETRY_REQ has not yet been taken at the pins. Framing then resumes in
the state after the last good flit, with the owed data flits included, and the
next retryable flit must be number eseq.

A retry timer runs while the receiver waits. It starts when the RETRY_REQ is
taken at the pins, restarts at each RETRY_REQ taken, and stands still while a
RETRY_REQ waits to be taken and while ``lnk_retrain`` is high. If no matching
RETRY_ACK arrives within RETRY_TIMEOUT link cycles, RETRY_REQ is sent again.
The request is sent at most RETRY_LIMIT times (once for a limit of 0 or 1).
When the timer expires after the last of them, ``lnk_retrain_req`` rises and
stays high until ``lnk_retrain`` rises, and no further RETRY_REQ is sent until
the exit from Recovery. RETRY_TIMEOUT (128) and RETRY_LIMIT (3) are register
fields (section 6.3).

At every falling edge of ``lnk_retrain`` (the exit from Recovery) the receiver
starts waiting again and sends RETRY_REQ(eseq), so that a flit lost in Recovery
is replayed and none is duplicated. The host does the same.

The retry number has 2 bits, so one series of requests, from the first
RETRY_REQ for a lost flit up to and including the request at the exit from
Recovery, may hold at most four requests. With more, an answer to an early
request, held at the pins by ``lnk_tx_ready`` or in the PCS, could end the wait
for a later request with the same number. RETRY_LIMIT therefore accepts 0 to 3.
The host must keep to the same rules: it sends at most three RETRY_REQ of one
series before it asks for Recovery, and it withdraws at Recovery entry every
RETRY_ACK that it owes, as the block does. A flit that survives Recovery in the
PCS must be delivered within RETRY_TIMEOUT link cycles of the exit, before a
resend after the exit can take a number that the series has used.

When the transmitter takes a good RETRY_REQ(e) whose e lies between its oldest
unacknowledged entry and its next sequence number, it frees the entries before
e and finishes its current data group. It then sends IDLE flits while the first
entry is read from the retry buffer, RETRY_ACK(e), and entries e up to the
next sequence number in order. A replayed D flit is sent exactly as first
sent. A replayed H or LLCRD flit keeps every bit as first sent except ack_valid
and ack_seq, which carry the current values, and its CRC, which is computed
again. Credits and messages are kept because the receiver discarded those flits
unprocessed. The acknowledgment is refreshed because an old ack_seq, compared
modulo 256 against a window of up to 255 outstanding flits, can fall inside the
window after the sender has advanced past it, and would then free entries the
peer never received. The first replayed flit follows the
RETRY_ACK directly, because a replay can start inside a data group and the
receiver then takes the next flit as data. Between replayed data groups only
IDLE and RETRY_REQ may be sent. New flits resume after the last replayed one,
and from the RETRY_ACK until then no new sequence number is issued (DR-02). With nothing
to replay (e equal to the next number) only the RETRY_ACK is sent. A RETRY_REQ
whose e lies outside that range is ignored.

Recovery ends a replay. A RETRY_ACK that is owed but not yet taken when
``lnk_retrain`` rises is withdrawn, also one already offered at ``lnk_tx_flit``,
which then becomes an IDLE, and the replayed flits behind it in the transmit
pipeline leave as IDLE too. The peer requests the retry again at the exit from
Recovery, and an answer held across Recovery could match a later request of
the same series. The PCS moves no flit in Recovery, so the offer can change.
An IDLE sent in place of a withdrawn flit carries ``viral_tx``. After the exit
the transmitter may send new flits before it answers the peer's exit request.
The peer discards every flit until the answer to its own exit request, so
nothing is lost.

4.6 Acknowledgment latency
--------------------------

Let an H or D flit be valid at ``lnk_rx_flit`` in link cycle 0. The first flit
whose ack_seq covers it (or, for a flit with a bad CRC, the RETRY_REQ that it
starts) is valid at ``lnk_tx_flit`` no later than cycle 9. The bound holds when
the transmitter is neither inside a data group nor replaying, its retry buffer
has a free entry and ``lnk_tx_ready`` is high. The pipeline sends it in cycle 6 at the earliest. The
latency is measured as the difference between those two cycle numbers, in both
rates.

4.7 Viral
---------

Viral flows both ways as a sticky state. A flit from the host with viral = 1
sets the block's ``viral_rx`` if the receiver acts on its flit header (an H flit
taken in order or an accepted control flit). ``viral_rx`` drives
``emu_m2s_viral``, which is high within 3 link cycles plus 4 eclk cycles of that
flit at the pins. Both are cleared by a link reset. ``emu_m2s_viral`` is also low
during an emulator reset, from its first eclk edge, and follows ``viral_rx``
again within 100 ns of the rise of ``rst_emu_n``, as the S2M readies do
(section 7.3).

The block's ``viral_tx`` is set by ``emu_s2m_viral``, by an emulator reset
(section 7.5) and by the register field force_viral, and only a link reset
clears it. Every H and control flit that the block sends carries viral = 1 from
2 eclk cycles plus 8 link cycles after ``emu_s2m_viral`` is sampled high, from 12
link cycles after ``rst_emu_n`` falls, and from 8 link cycles after the
``cfg_ack`` of a write that sets force_viral. A flit chosen before a bound
passes keeps the viral bit it was chosen with, so while ``lnk_tx_ready`` is low
the offered flit and up to three flits behind it can still carry viral = 0.
Replayed flits keep the viral bit they were first sent with.

4.8 Rate change
---------------

A rate change happens only in Recovery. The sequence is the following.

1. The PCS raises ``lnk_retrain`` and moves no flit either way.
2. The PCS changes ``pcs_rate16``, with both PCS clocks running.
3. The root multiplexer stops the old clock low and starts the new one low.
   ``lnk_rate16_sel`` equals ``pcs_rate16`` within 40 ns. No high or low pulse at
   the root multiplexer output is shorter than 0.5 ns. At the clock pins of the
   host port registers, no phase next to a switch, a stop or a reset is shorter
   than the shortest steady phase at the same pin and corner, and no edge is
   counted twice. The steady phases there are held by the pulse-width slack of
   sign-off.
4. The PCS lowers ``lnk_retrain`` only after ``lnk_rate16_sel`` equals
   ``pcs_rate16``.
5. At the falling edge of ``lnk_retrain`` both sides request a retry (section
   4.5), and traffic resumes.

Sequence numbers, the retry buffer, credits and queues are kept across the
switch, and the emulator port is not affected. ``lnk_retrain`` may also be high
without a rate change, with the same effect. ``pcs_rate16`` must not change while
``lnk_retrain`` is low.

5 Emulator port
===============

5.1 Transfers
-------------

A transfer happens at a rising eclk edge with valid and ready both high, on
each of the four channels. Once a sender raises valid, it holds valid, data and
poison unchanged until the transfer. The block withdraws an offer only on a
reset (section 7), and the emulator withdraws one only on its own reset. Either
side may hold ready low for any time, and the block keeps the host link alive
meanwhile. Beats of one line may have cycles without a transfer between them.
While lines are queued and the emulator is ready, the block moves one beat per
eclk cycle each way.

5.2 M2S channels
----------------

The header channel carries Req and RwD headers (class 1 and 2). When both
classes have a header waiting, the block alternates between them. Each class
keeps the host's order, and the order between the classes is free. The data
channel carries one line for each RwD header, four beats with beat 0 first, in
the order of the RwD headers. The first beat of a line is offered only after
its header was taken. ``emu_m2s_dat_poison`` is the poison bit of the line's RwD
header, the same on all four beats.

5.3 S2M channels
----------------

The header channel takes NDR and DRS headers (class 3 and 4). A header of any
other class is taken and dropped. The data channel takes the DRS lines, four
beats each. The k-th line belongs to the k-th DRS header, and either may come
first. NDR and DRS messages leave toward the host in the order of their headers
on this channel, a DRS once its line is complete. A message whose credit is
missing holds back the messages behind it.

Every Req or RwD header that the emulator takes must be answered by exactly one
NDR or DRS, in any order. The block counts the responses owed (one more for each
M2S header taken, one less for each class 3 or 4 header received) in 16 bits.
The emulator must never owe more than 65,535 responses.

5.4 Poison
----------

Poison follows each line through every buffer. M2S lines take the poison bit of
their RwD header. An S2M header is poisoned if ``emu_s2m_hdr_poison`` or its bit 3
is set. An S2M line is poisoned if any beat has ``emu_s2m_dat_poison`` set or its
DRS header is poisoned. A poisoned S2M header, and the DRS header of a poisoned
line, is sent to the host with poison = 1.

6 Register port
===============

6.1 Handshake
-------------

The port uses a four-phase handshake. The requester raises ``cfg_req`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable. The block raises ``cfg_ack``,
with ``cfg_rdata`` valid after a read, and holds it until ``cfg_req`` falls. It
then lowers ``cfg_ack``, and the next request starts only after ``cfg_ack`` is
low. ``cfg_ack`` rises within 16 rclk cycles of ``cfg_req``, also while the link
or eclk domain is in reset. A register of a domain in reset reads 0 and ignores
writes, and the access is still acknowledged. This holds for every access whose
request meets a reset of the register's domain, however short the reset and
whatever its phase against rclk. A request to a link register that rises
three rclk cycles or more after ``lnk_ll_up`` rises is served as usual. The
link domain's own release of the reset follows the restart of the link clock
(section 7.2) and shows at no port, and ``lnk_ll_up`` rises only after it. A
request to an eclk register that rises three rclk cycles or more after the
eclk domain's own release of the reset (section 7.1) is served as usual. An
address that the map does not name, or whose two low bits are not
zero, reads 0 and ignores writes.

6.2 Register map
----------------

The registers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 16 38

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - rclk
     - RO
     - 0xC51A_0001
     - block identifier
   * - 0x004
     - LINK_CTRL
     - link
     - RW
     - 0x0000_0380
     - retry timer, retry limit, force viral
   * - 0x008
     - LINK_STATUS
     - link
     - RO
     - 0x0000_0000
     - link-layer state
   * - 0x00C
     - CRC_ERRORS
     - link
     - RO
     - 0x0000_0000
     - received flits with a bad CRC
   * - 0x010
     - RETRIES
     - link
     - RO
     - 0x0000_0000
     - retry requests sent and replays started
   * - 0x020
     - EMU_STATUS
     - eclk
     - RO
     - 0x0000_0000
     - responses owed, viral toward the emulator
   * - 0x024
     - SCRATCH
     - rclk
     - RW
     - 0x0000_0000
     - free for software

6.3 Register fields
-------------------

The fields are given in the following table. Bits not listed read 0 and ignore
writes. The counters saturate and are cleared only by a reset of their domain.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 10 46

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - LINK_CTRL
     - 7:0
     - retry_timeout
     - 128
     - RETRY_TIMEOUT in link cycles, 0 means 256
   * - LINK_CTRL
     - 10:8
     - retry_limit
     - 3
     - RETRY_LIMIT, sends of one RETRY_REQ before ``lnk_retrain_req``, 0 to 3.
       A write of 4 to 7 sets 3 (section 4.5)
   * - LINK_CTRL
     - 16
     - force_viral
     - 0
     - 1 sets ``viral_tx``
   * - LINK_STATUS
     - 0
     - ll_up
     - 0
     - ``lnk_ll_up``
   * - LINK_STATUS
     - 1
     - rate16_sel
     - 0
     - ``lnk_rate16_sel``
   * - LINK_STATUS
     - 2
     - retrain_req
     - 0
     - ``lnk_retrain_req``
   * - LINK_STATUS
     - 3
     - viral_rx
     - 0
     - viral received from the host
   * - LINK_STATUS
     - 4
     - viral_tx
     - 0
     - viral sent to the host
   * - LINK_STATUS
     - 5
     - retry_wait
     - 0
     - the receiver waits for a retry
   * - LINK_STATUS
     - 6
     - replaying
     - 0
     - the transmitter is replaying
   * - CRC_ERRORS
     - 15:0
     - crc_errors
     - 0
     - flits received with a bad CRC, in any state
   * - RETRIES
     - 15:0
     - retry_reqs
     - 0
     - RETRY_REQ flits sent, repeats included
   * - RETRIES
     - 31:16
     - replays
     - 0
     - counted when service of a RETRY_REQ starts, a RETRY_ACK with nothing
       to replay and a replay that Recovery cancels included
   * - EMU_STATUS
     - 15:0
     - owed
     - 0
     - responses owed by the emulator
   * - EMU_STATUS
     - 16
     - m2s_viral
     - 0
     - ``emu_m2s_viral``
   * - SCRATCH
     - 31:0
     - scratch
     - 0
     - read back as written

A read of a link or eclk register returns one sample taken in that domain, so
both fields of RETRIES come from the same cycle. A link reset returns
LINK_CTRL to its reset value, and software writes it again after ``lnk_ll_up``
rises (section 6.1). A write whose request meets a link reset is lost,
whatever the length of the reset.

7 Resets
========

7.1 Common rules
----------------

Each reset asserts asynchronously and is released through two flops of its
domain's clock. From the first edge after a reset asserts, its domain's ready,
valid and acknowledge outputs are low, so no port accepts or offers a transfer
while the logic behind it is in reset. The first cycle after the reset ends may
carry a transfer. Each reset must be held low for at least four periods of the
slowest clock of its domain (lclk16 for the link domain). The clocks of the
other domains keep running. The outcome of a reset of each domain alone is
given below.

7.2 Link reset alone
--------------------

When ``rst_lnk_n`` falls the following happens.

* ``lnk_tx_valid`` and ``lnk_ll_up`` fall at once, and the PCS takes the host link
  out of L0. Flits on ``lnk_rx_flit`` are ignored.
* The link clock stops low after at least two and at most four cycles, with no
  shortened pulse.
* Within three eclk cycles ``emu_m2s_hdr_valid``, ``emu_m2s_dat_valid``,
  ``emu_s2m_hdr_ready`` and ``emu_s2m_dat_ready`` are low, and an M2S offer is
  withdrawn. A transfer in those cycles is treated like one before the reset.

When ``rst_lnk_n`` rises the link clock restarts. Within 100 ns of the later of
the rises of ``rst_lnk_n`` and ``rst_emu_n``, with eclk running, ``lnk_ll_up``
rises and the emulator port resumes as follows.

* Every RwD line whose header the emulator has taken is finished first. Each
  beat not yet taken carries either its data and the line's poison or zero
  data and poison 1, so poison can differ between the beats of such a line.
* S2M messages are delivered or dropped whole. A DRS header whose line was lost
  by the reset, and a line (or its remaining beats) whose header was lost, are
  completed by dropping the missing half when it arrives (SR-2).
* Every response owed to a request taken before the reset is dropped whole when
  it arrives, header and line, in whichever order they come. No new M2S header
  is offered until the count of owed responses is zero, so the first response
  passed to the host answers a request taken after the reset (SR-1).

Sequence numbers, the retry buffer, credits, ``viral_rx``, ``viral_tx`` and the
link-domain registers restart, and initialization follows (section 4.2).
``emu_m2s_viral`` falls.

7.3 Emulator reset alone
------------------------

When ``rst_emu_n`` falls the eclk outputs go low from the first eclk edge, the
host link stays up, and the following happens.

* Every H and control flit sent from 12 link cycles after the reset asserts
  carries viral = 1, because requests in flight are lost.
* M2S messages not yet taken by the emulator are dropped with their lines, and
  so are those that arrive from the host until the flush ends. Their credits
  are returned as if they had been delivered. The credits that the host holds
  are kept.
* S2M messages not yet chosen for a header flit are dropped whole. A data group
  whose header flit is already chosen is completed with its lines.
* Acknowledgments, retries, LLCRDs and credit returns go on as usual.

When ``rst_emu_n`` rises the count of owed responses is zero. Within 100 ns the
S2M readies rise and M2S messages from the host are offered again.

7.4 Register-port reset alone
-----------------------------

``cfg_ack`` falls at once and a request in progress is abandoned. A write in
progress may or may not take effect. ID and SCRATCH return to their reset
values. The LINK_CTRL value in the link domain is kept. After the reset the
requester starts again with ``cfg_req`` low, and the first request is served.

7.5 Power-up
------------

At power-up all three resets are held low while every functional clock runs,
lclk32 and lclk16 for at least three periods each. The resets may be released
in any order. ``lnk_ll_up`` rises only once both the link and the emulator
resets have ended. An emulator reset sets ``viral_tx`` only if it asserts while
the link domain is out of reset, so the resets at power-up raise no viral. A
link reset that follows clears ``viral_tx`` again.

8 Meeting cases
===============

The outcome of every case in which requests meet on one address or resource is
given in the following table. Where the order is free, neither the testbench
nor the host may depend on it.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - two Req to one address
     - delivered at the emulator port in host order
   * - two RwD to one address
     - delivered in host order, lines in the same order
   * - Req and RwD to one address
     - order between the classes is free, as on the host link
   * - read behind a write to one address, in another class
     - free. The host orders them itself by waiting for the NDR
   * - Req and RwD headers both waiting at the emulator port
     - the block alternates between the classes
   * - RwD header and its line at the emulator port
     - the header is taken first, lines follow in header order
   * - DRS header and its line from the emulator
     - either may come first, the k-th line pairs with the k-th DRS header
   * - DRS and NDR from the emulator
     - sent to the host in the order given, each when its credit is held
   * - ``wdata_buf`` write and read in one cycle
     - the write wins, and the read waits at most four link cycles
   * - ``rdata_buf`` write from the crossing FIFO and read in one cycle
     - the write goes first, and the data flits of a group still leave back
       to back
   * - configuration write and link-domain update of one register
     - status and counter registers are read only, so the write is ignored and
       the update stands. LINK_CTRL is written only by the register port, and a
       write during a link reset is lost (still acknowledged)
   * - configuration read and a counter increment in one cycle
     - the read returns the value before or after the increment
   * - RETRY_REQ arriving during a replay, or while the first replayed entry
       is being read
     - the transmitter finishes the current data group, sends a new RETRY_ACK
       and replays from the new e
   * - RETRY_REQ arriving while the block's receiver waits for a retry
     - served as usual, the two directions are independent
   * - RETRY_ACK while not waiting, or with another eseq
     - ignored
   * - ack_seq outside the window of outstanding flits
     - ignored
   * - credits and a link reset in one cycle
     - the credits are lost. Both sides restart, the block owes 16 Req and 16
       RwD credits and holds no S2M credit
   * - credits and an emulator reset in one cycle
     - credits are counted as usual, and dropped M2S messages return theirs
   * - ``lnk_retrain`` rising during a replay or a data group
     - no flit moves, the replay is abandoned, and the retry at the exit from
       Recovery repairs what was lost
   * - link reset between a header and its line, either direction
     - the message is delivered or dropped whole (section 7.2)
   * - force_viral written while ``viral_tx`` is set
     - no change, only a link reset clears it

9 References
============

.. [CMP] PCIe / UCIe / CXL / CCIX 深度对比:物理状态机 · 软件配置流程 ·
   通信协议核心 (an in-depth comparison of PCIe, UCIe, CXL and CCIX: physical
   state machines, software configuration flow and protocol core).
