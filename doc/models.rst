.. ============================================================================
.. models.rst  Protocol model results of the link layer
.. ============================================================================

=====================================
Anglesey-CXLSA Protocol Model Results
=====================================

1 Models
========

The link retry protocol and the ``ll_ctrl`` pipeline are model-checked in
Murphi (Rumur) before their RTL. The message model (``model/link_msg.m``)
contains the host and block link layers, each with a transmitter, a receiver
and a retry buffer, joined by one channel each way. The pipeline model
(``model/ll_pipe.m``) follows the block's R1, R2 and T1 stages cycle by cycle
with all their tables, against a host that reacts to every flit the block
sends. Both follow the link rules of the Anglesey-CXLSA Interface
Specification (sections 3.4, 3.5 and 4.3 to 4.6), scaled down to the smallest
sizes at which requests collide. ``make model`` runs them outside CI.

The message model contains the following, as the rules give them: implicit
sequence numbers, cumulative acknowledgments with the window check, credits
returned in H and LLCRD flits, data groups (a header flit and its data flit
with nothing between), framing by the count of data flits owed, retry-wait,
RETRY_REQ and RETRY_ACK with the retry number, the retry timer and the retry
limit, ``lnk_retrain_req``, Recovery with its retry on exit, replay from the
retry buffer, and the LLCRD rules (the threshold of unacknowledged flits and
the entry kept free for an LLCRD). The receiver of each flit sees it either
good or with a bad CRC. Flits are lost only inside Recovery, because the PCS
otherwise delivers or corrupts every flit. A control flit, a data flit or a
RETRY_ACK that the receiver's state does not expect is an error.

The pipeline model contains, per cycle: the receive registers R0 and R1, the
R2 tables (expected sequence, framing, acknowledgment pending and its age,
credits pending, retry-wait, the pending RETRY_REQ and its number, the owed
RETRY_ACK), the transmitter's next sequence number and data-group state, the
retry buffer's oldest entry, contents and read pointer, the five-stage read
path (two register stages each way and the macro cycle), the replay state,
and the output registers T1, T2 and T3. ``lnk_tx_ready`` low is the only stall.
It holds the whole transmit side, the read stages included. The receive side
never stalls.

The sizes are given in the following table. Each size is the least at which
the collision it serves can occur.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Parameter
     - Message model
     - Pipeline model
     - Full size
   * - sequence number
     - 3 bits
     - 2 bits
     - 8 bits
   * - unacknowledged flits (window)
     - 4
     - 3
     - 255
   * - LLCRD threshold (unacknowledged received flits)
     - 2
     - not modelled
     - 32
   * - host messages
     - RwD, Req
     - RwD, Req
     - unbounded
   * - block messages
     - DRS
     - DRS
     - unbounded
   * - data flits per data-bearing message
     - 1
     - 1
     - 1 to 4 per header flit
   * - credit window each way
     - 2
     - not modelled
     - 16 (M2S), 255 (S2M)
   * - flits in flight per direction
     - 2
     - pipeline registers
     - wire and PCS latency
   * - retry limit, retry number
     - 2, 2 bits
     - 1 timer expiry
     - 4, 2 bits
   * - retry-buffer read latency
     - not modelled
     - 5 cycles
     - 5 cycles

A window of 4 with a 3-bit number is needed because the LLCRD threshold must
leave room for a whole data group and the entry kept free, which a window of 3
cannot (section 4, M-05). Wrap-around collisions of the window were checked
with a 2-bit number and a window of 3 in a separate run (section 3).

2 Checks
========

Every run checks the properties in the following table. Progress is checked as
Rumur liveness: from every reachable state a state with every message
delivered both ways, nothing on the wire and both receivers out of retry-wait
can still be reached. A state with no enabled transition before that point is
a deadlock.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Property
     - Model
     - Check
   * - data and order
     - message
     - each receiver delivers header flits in the order sent, each data flit
       belongs to the header before it, and a flit owed as data is a data flit
   * - sequence agreement
     - both
     - the receiver's implicit number of every flit it accepts equals the
       number the sender gave it
   * - ownership
     - both
     - the retry buffer frees only entries the peer has accepted
   * - credits
     - message
     - a credit is never returned twice, and a receiver never takes more
       messages than the credits it granted
   * - unexpected messages
     - both
     - a RETRY_ACK in the normal state, a data flit outside a data group or a
       control flit inside one is an error
   * - progress
     - message
     - liveness as above, and no deadlock, under at most two bad CRCs per run
       (or one Recovery with any loss) and at most one early timer expiry
   * - window
     - both
     - the unacknowledged flits never exceed the window
   * - replay gap (DR-02)
     - pipeline
     - from the RETRY_ACK to the last replayed flit the host sees no new
       sequence number
   * - acknowledgment latency
     - pipeline
     - without contention, the flit carrying the acknowledgment of an H or D
       flit, or the RETRY_REQ that a bad flit starts, is at ``lnk_tx_flit``
       within 9 cycles of the received flit at ``lnk_rx_flit``

3 Results
=========

The runs of ``make model`` are given in the following table, as measured with
4 threads on the shared build machine. Every run ended with "No error found".

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - Run
     - Faults
     - States
     - Time (s)
   * - ``link_msg``
     - two bad CRCs anywhere, one early timer expiry
     - 4,264,287
     - 84
   * - ``link_msg_recovery``
     - one Recovery with any flits lost, one early timer expiry
     - 1,191,811
     - 26
   * - ``link_msg_wrap``
     - as ``link_msg``, 2-bit number, window 3, LLCRD threshold 1
     - 7,421,209
     - 139
   * - ``ll_pipe``
     - one bad CRC each way, one timer expiry, any ``lnk_tx_ready``
     - 3,180,582
     - 40

The whole set took 6 minutes. Most of the message model's time goes to the
liveness pass. The uncontended
acknowledgment latency is exactly 6 cycles in the pipeline model: it passes
with a bound of 6 and fails with a bound of 5, for acknowledgments and for
RETRY_REQ alike. That leaves the 3 cycles of the budget for wire stages.

4 Counterexamples and the rules they forced
===========================================

Each counterexample is reproduced by setting the named ``FIX_*`` constant of
the model to false, or by the change given. Each becomes a testbench case under
the short name given. The counterexamples are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 15 48 30

   * - ID
     - Bench case
     - Counterexample
     - Rule now
   * - M-01
     - retry_dup_ack
     - The host sees the block's DRS header corrupted and sends RETRY_REQ(0).
       The block owes the RETRY_ACK but first finishes its data group, and the
       host's timer expires and resends RETRY_REQ(0). The host leaves
       retry-wait on the first RETRY_ACK(0) and takes the replay. The block then
       serves the second request, and its RETRY_ACK(0) reaches the host in the
       normal state, with a second replay that would be taken as new flits
       (``FIX_RETRY_NUMBER``).
     - RETRY_REQ carries a retry number that RETRY_ACK echoes, and retry-wait
       ends only on a RETRY_ACK matching eseq and number of the latest request
   * - M-02
     - replay_mid_group
     - The host sends an RwD header and its data flit. The block takes the
       header, sees the data flit corrupted and asks for a retry from the
       data flit. The host sends RETRY_ACK, then an IDLE while the entry is
       read. The block leaves retry-wait owing a data flit and takes the IDLE
       as the line (``FIX_GROUP_REPLAY``).
     - IDLE flits go before the RETRY_ACK, the first replayed flit follows it
       directly, and a replay that starts at a data flit is inside that group
   * - M-03
     - llcrd_only_ack
     - The block sends a DRS header and data flit, and the host answers each
       with an LLCRD. The block has nothing more to send and received LLCRDs
       set no need, so the host's LLCRDs stay unacknowledged and its next RwD
       never fits its window (``FIX_ACK_FORCE``).
     - A receiver with 32 or more unacknowledged received flits, LLCRDs
       included, sends an LLCRD
   * - M-04
     - window_full_both
     - Found with earlier traffic (host RwD, Req and RwD, block DRS and NDR) in
       a window of 3. Both sides have their whole window out and have each
       received every flit of the other. An LLCRD needs a sequence number, so
       neither can acknowledge. The final traffic never fills both windows, so
       the final runs do not exercise this rule (``FIX_LLCRD_RESERVE``).
     - A data group starts only if it leaves one entry free, and an LLCRD may
       take that entry
   * - M-05
     - (none)
     - With a window of 3 and an LLCRD threshold of 2, one LLCRD that the
       threshold leaves unacknowledged plus a two-flit group no longer fit
       beside the entry kept free, and the host deadlocks.
     - A model artefact: the rule needs a window of at least the threshold plus
       the largest group, which holds at full size (31 + 5 + 1 < 255)
   * - M-06
     - replay_fresh_ack
     - Both sides retry twice and pass through a Recovery forced by the retry
       limit. The block's replay then carries an LLCRD first sent before the
       host's sequence numbers wrapped. Its original ack_seq falls inside the
       host's current window, so the host frees an entry that the block never
       accepted (``FIX_REPLAY_ACK``, in the ``link_msg_wrap`` sizes). At full
       size the stale value must be about 256 behind, which a long retry-wait
       with the host still sending can reach.
     - A replayed H or LLCRD carries the current ack_valid and ack_seq, and
       every other bit as first sent. Not yet in the Interface Specification,
       which replays flits exactly as first sent
   * - M-07
     - retry_replay
     - Pipeline model with the order first planned: RETRY_ACK, then an LLCRD
       during the five cycles of the first read, then the replay. The host
       numbers the LLCRD inside the replay (DR-02, ``FIX_REPLAY_GAP``).
     - No new sequence number from the RETRY_ACK to the last replayed flit
   * - M-08
     - ack_full_buffer
     - Pipeline model: the block's window is full of an H, its data flit and
       an LLCRD, and the host sends no acknowledgment. The acknowledgment of
       the host's data flit waits beyond 9 cycles with ``lnk_tx_ready`` high
       and no data group or replay.
     - A full retry buffer counts as contention for the latency bound
   * - M-09
     - retry_number_wrap
     - Found with an earlier version of the message model (three flits in
       flight, early timer expiries not bounded). A RETRY_ACK owed before
       Recovery went out after it and matched the request sent on the exit,
       because the retry number had wrapped. The final runs bound early
       expiries to one and do not reach it.
     - The number must not repeat within one series of requests, Recovery
       exit included. RETRY_LIMIT accepts 0 to 3, and every RETRY_ACK owed at
       Recovery entry is withdrawn, also one offered at the pins. The host
       must keep to the same rules (Interface Specification, section 4.5)

5 Decisions
===========

The model's writer had to decide the following points, which the rules leave
open.

* The retry timer never expires while the RETRY_REQ or a RETRY_ACK is on the
  wire, because RETRY_TIMEOUT (128 cycles) is long against the wire delay. It
  may still expire early, while the peer holds the RETRY_ACK back behind a
  data group or a stall. One early expiry per run is allowed.
* A bad CRC seen while already waiting sends no new RETRY_REQ. The timer does.
* A RETRY_REQ waits for the end of a replay, because inserting it between
  replayed groups would stall the read stages, which the plan does not allow.
  A RETRY_ACK that restarts a replay discards the reads in flight.
* The first entry of a replay is read while IDLE flits go out, and the
  RETRY_ACK is sent when that entry is one stage from T1. The first replayed
  flit reaches T1 five cycles after the replay starts.
* A replayed H or LLCRD carries the current ack_seq in the model (section 4,
  M-06).
* Both sides exit Recovery together, and flits on the wire may survive
  Recovery or be lost, one by one.

6 What the models leave out
===========================

The models leave out the following, so other checks must cover them.

* Initialization and INIT flits: both models start with the link up and the
  credit windows held by the senders.
* Link, emulator and register-port resets, and the rate change itself.
* Slot packing: a header flit carries one message, and a data-bearing message
  one data flit.
* Credit counts in the pipeline model, and the S2M credit stall.
* Viral and poison, which the reference model covers.
* A data flit whose payload forms a well-formed control flit. The models treat
  flit kinds as exact, and the testbench must not send such a line (Interface
  Specification, section 3.5).
* The LLCRD threshold in the pipeline model, whose host sends no LLCRD.
* CRC errors and Recovery in one run, because together they run far past the
  five-minute limit. Each has its own run.
* Traffic that fills both windows at once. The three messages of the final
  runs cannot, so the entry kept free for an LLCRD is not exercised (section 4,
  M-04).

7 Reference model
=================

``model/refmodel.py`` predicts what the ports must show. From the host's M2S
messages it gives the Req and RwD sequences at the emulator port, each in
order, with RwD lines in header order and the header's poison on every beat.
From the emulator's S2M messages it gives the host-bound sequence of NDR and
DRS in the emulator's order, with a DRS header poisoned when its header or any
beat of its line is poisoned. Order between classes is free. It also gives
viral both ways.

Its scoreboard checks port traffic as it happens and applies each reset alone
as the Interface Specification gives it (section 7). A link reset drops every
message the emulator has not taken, finishes with poisoned zero beats every
RwD line whose header was taken, drops the responses still owed for requests
taken before it, refuses new M2S headers until those are dropped, and drops a
DRS whose header or line was cut. An emulator reset drops every message behind
it, makes host-bound messages in flight optional and sets viral toward the
host. A register-port reset changes no traffic. ``emu_m2s_viral`` is expected
low during an emulator reset and follows ``viral_rx`` again after it.

``tests/test_refmodel.py`` holds 23 pytest cases, including cases that the
scoreboard must reject (order within a class, a line ahead of its header, lost
poison, an unpoisoned DRS header, a response overtaking another, a header while
stale responses are owed, a half-delivered DRS). With the DRS poison rule
removed from the model, ``test_scoreboard_rejects_unpoisoned_drs_header``
failed, so that case has teeth.

8 Running
=========

``make model`` needs the Debian package rumur and a C compiler, and fails at
once if either is missing. It generates C with Rumur, compiles it with
``-O2 -mcx16``, runs each model with 4 threads and a 300 s limit, and fails on
any error or on a run that ends undecided. Its output is kept in
``build/model``. The reference model's tests run with pytest
(``python3 -m pytest tests/test_refmodel.py``).
