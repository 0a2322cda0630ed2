Link layer
==========

The link layer turns the 128-bit flit stream of the physical layer into a reliable, ordered,
flow-controlled packet service in each direction between the front end and the host bridge.
One flit crosses the link per 70 MHz core cycle (16 lanes at 560 Mb/s, 8.96 Gb/s). Packets
carry memory writes, read completions and 64-bit records. Every packet gets a sequence
number and stays in the transmitter's replay buffer until the far end acknowledges it. A
packet with a CRC error or a gap in the sequence is answered with a negative acknowledge
(nak), and the transmitter goes back to the first unacknowledged packet. Credits per class
keep the receive buffers from overflowing. Both ends run the same link layer, so this chapter
describes one end, and the host bridge's behaviour is the same unless stated.

Bits are numbered from 0. Bit 127 of a flit is its first bit and the first bit of the type
field. Payload byte *i* of a flit is bits [8i+7:8i].

Flits
-----

.. list-table:: Flit types, bits [127:124]
   :header-rows: 1

   * - Type
     - Name
     - Kind
   * - 0x1
     - idle
     - control
   * - 0x2
     - skip
     - control
   * - 0x3
     - ack
     - control
   * - 0x4
     - nak
     - control
   * - 0x5
     - credit update
     - control
   * - 0x6
     - training
     - control
   * - 0x7
     - status
     - control
   * - 0x8
     - memory write packet
     - posted
   * - 0x9
     - read completion packet
     - completion
   * - 0xA
     - posted record packet (register writes toward the FPGA, completion, event and
       interrupt writes toward the host)
     - posted
   * - 0xB
     - non-posted record packet (read requests, register reads)
     - non-posted
   * - 0xC
     - completion record packet (short read completions, register read completions)
     - completion

Any other type is an error and is counted as a CRC error. Idle, skip and training flits
are dropped by the physical layer and never reach the link layer.

A control flit is a single flit with a CRC-16 in bits [15:0] over bits [127:16]. Unused
bits are zero.

.. list-table:: Control flit fields
   :header-rows: 1

   * - Flit
     - Field
     - Bits
   * - ack
     - sequence number of the last packet received in order with good CRCs
     - [123:113]
   * - nak
     - next expected sequence number
     - [123:113]
   * - credit update
     - posted limit
     - [123:112]
   * -
     - non-posted limit
     - [111:100]
   * -
     - completion limit
     - [99:88]
   * -
     - unlimited completion credit (set by the FPGA, clear from the host bridge)
     - [87]
   * - status
     - cold
     - [123]
   * -
     - next transmit sequence number
     - [122:112]
   * -
     - next expected receive sequence number
     - [111:101]
   * -
     - posted credit limit
     - [100:89]
   * -
     - non-posted credit limit
     - [88:77]
   * -
     - epoch
     - [76]

The unlimited-completion flag at bit 87 is the fixed flag of the FPGA's credit updates. When
it is set, the completion limit field is zero and the host bridge never holds a completion
back for credit.

Packets
-------

A packet is a header flit followed by its payload, packed from byte 0 of the next flit. A
packet of *L* payload bytes takes 1 + ceil(*L*/16) flits, and the unused bytes of its last
flit are zero. Packets start on a flit boundary and are never interleaved with other
packets, but control flits may be placed between two packets.

.. list-table:: Packet header flit
   :header-rows: 1

   * - Bits
     - Field
   * - [127:124]
     - type (0x8 to 0xC)
   * - [123:113]
     - sequence number
   * - [112:103]
     - payload length in bytes, 1 to 512
   * - [102:96]
     - tag: bit 6 link epoch, bits 5:0 tag index (read completions)
   * - [95:48]
     - host byte address (memory writes)
   * - [47:16]
     - CRC-32 over the whole packet
   * - [15:0]
     - CRC-16 over header bits [127:16]

The length field can express 512 bytes, but the specification's maximum payload is 256 bytes
for memory-write and read-completion packets and 128 bytes (16 records) for record packets. A
longer length is treated like a header CRC error. Fields a packet type does not use are zero.

The receiver acts on header fields only after the header CRC passes, and counts a payload as
arrived only after the packet CRC passes. Until then the payload goes only into the region
reserved for its tag or its receive buffer slot, which a replay will overwrite.

CRCs
----

.. list-table::
   :header-rows: 1

   * - CRC
     - Polynomial
     - Initial value
     - Coverage
   * - CRC-16
     - 0x1021
     - 0xFFFF
     - bits [127:16] of a control flit or header flit
   * - CRC-32
     - 0x04C11DB7
     - 0xFFFFFFFF
     - the header flit with bits [47:0] taken as zero, then every payload flit

Neither CRC is reflected or inverted at the end. Bits are fed most significant first, so bit
127 of each flit goes in first. The CRC-32 runs over 128 bits of every flit, including the
zero padding of the last one.

Records
-------

Record packets carry 64-bit records, two to a flit. Record *k* of a flit is bits
[64k+63:64k], so the first record of a packet is in bytes 0 to 7 of the first payload flit.
A record packet is sent as soon as the link is free, so records share a header under load and
wait for nothing at light load. A null record pads a packet to a whole record count.

.. list-table:: Record formats
   :header-rows: 1

   * - Bit 63, or [63:60]
     - Record
     - Fields
   * - 0
     - read request
     - [62:56] tag, [55:48] length - 1 in bytes (1 to 256), [47:0] host byte address
   * - 0x8
     - register write
     - [55:32] register byte address (24 bits), [31:0] data
   * - 0x9
     - register read request
     - [55:32] address, [31:24] read tag
   * - 0xA
     - write address
     - [51:48] length - 1 in bytes (1 to 16), [47:0] host byte address, followed by one or
       two data records of raw bytes (byte *i* at bits [8i+7:8i])
   * - 0xB
     - interrupt
     - [15:0] vector
   * - 0xC
     - short read completion
     - [55:49] tag, [48:44] length - 1, [43:40] status, followed by data records
   * - 0xD
     - register read completion
     - [55:48] read tag, [39:32] status, [31:0] data
   * - 0xF
     - null (padding)
     -

A write address record and its data records, and a short read completion and its data
records, always travel in the same packet. A short read completion carries 1 to 32 bytes in one
to four data records, and several completions can follow each other in one packet.

A short read completion always carries the data records that its length gives. With a status
other than ST_OK its bytes are ignored, and any length (1, with one data record, is enough)
completes the read.

Sequence numbers, acks and naks
-------------------------------

Each direction numbers its packets from 0 modulo 2,048. Control flits have no number. The
transmitter keeps three counters: the oldest unacknowledged packet, the next packet to send
from the replay buffer and the next new number. The receiver keeps the next expected number.

A packet whose number equals the next expected one and whose CRCs pass is accepted, and the
next expected number advances. A packet in the 64 numbers below the next expected one is a
duplicate left from a replay and is dropped without comment. Any other number, and any CRC
error, is an error. On the first error after an accepted packet the receiver sends one nak
carrying its next expected number, then sends no further nak until it accepts a packet
again. The replay timer covers a lost nak.

The receiver sends an ack, carrying the number of the last packet accepted, within 32 cycles
of accepting a packet, and at least every 256 cycles while active even when nothing has
changed. An ack for number *n* frees every replay-buffer packet up to *n*. A nak for *n* does
the same for the packets below *n* and sends the transmitter back to *n* (go-back-N). An ack
or nak whose number lies outside the transmitter's window is a protocol error and takes the
link down.

The replay buffer holds at most 64 unacknowledged packets, so the window never reaches half
the sequence space and an old number can never be taken for a new one.

Replay and the replay timer
---------------------------

The transmitter sends each packet after writing it into the replay buffer and computing its
CRC-32. A replay, started by a nak or by the replay timer, resends the packets from the
oldest unacknowledged one (nak: from the nak's number) with their original numbers, and new
packets follow once it has caught up.

The replay timer runs while the replay buffer holds unacknowledged packets. It restarts only
when an ack frees a packet or a replay starts (a nak, a warm restart or its own expiry). Sending
a packet does not restart it, because a transmitter with an open window would otherwise keep
sending new packets and put off the replay of a lost one until its window or its credit ran
out. When the timer expires the transmitter replays from the oldest unacknowledged packet, even
in the middle of sending new packets or an earlier replay. Four replays in a row without an
ack that frees a packet start a retrain.

The timer is derived from the round trip of one packet and its ack at full rate:

.. list-table:: Round trip (core cycles of 14.3 ns)
   :header-rows: 1

   * - Part
     - Cycles
   * - packet CRC, framing and transmit FIFO in the FPGA
     - 20
   * - a 256-byte packet (17 flits) ahead of the packet's last flit
     - 17
   * - host bridge ack latency, 1 us (assumed)
     - 70
   * - a 256-byte packet ahead of the ack on the return path
     - 17
   * - receive FIFO, alignment and CRC check in the FPGA
     - 20
   * - total
     - 144 (2.06 us)

The replay timer is 512 cycles (7.3 us), 3.5 times the round trip, so a late ack never
causes a replay by itself. The host read latency (2 us, assumed) does not enter the timer,
because acks are sent by the link layer and do not wait for a completion.

A packet whose header is lost is normally repaired by the nak that its CRC error causes, within
one round trip. The timer is needed when that nak is not sent, because the receiver already
has a nak outstanding and is waiting for the replay, or when the nak itself is lost. The worst
repair time, from the lost packet's first sending to its acceptance at the far end, is then:

.. list-table:: Worst repair time of a lost packet (core cycles of 14.3 ns)
   :header-rows: 1

   * - Part
     - Cycles
   * - last ack that frees a packet sent before the lost one, at most one round trip after it
     - 144
   * - replay timer, restarted by that ack
     - 512
   * - the replayed packet reaches the far end and is accepted, at most one round trip
     - 144
   * - total
     - 800 (11.4 us)

A replay that the timer starts resends the lost packet first, because every packet before it
has been acknowledged. Acks keep arriving within the round trip as long as the far end accepts
packets, so a replay longer than the timer is not cut short.

The replay buffer must hold every flit sent during one round trip to keep the link busy.
At one flit per cycle that is 144 flits. The buffer is 512 flits deep, built from four EBRs
in 512 x 36 mode (144 bits wide, of which 128 are used), so it covers 3.5 round trips.
Short packets reach the 64-packet limit before the flit limit: 64 record packets of two
flits take 128 flits, which is still nearly one round trip. A small table in distributed RAM
holds each packet's first flit address and length by sequence number modulo 64.

The same round trip, plus the 2 us host read latency, sets how many reads must be in flight
to keep the receive direction full. A 256-byte completion takes 17 flits, so the
284 cycles of read latency and round trip need 17 reads in flight, well within the 64 tag
indices.

Credits
-------

Flow control uses credits in three classes: posted (memory writes and posted record packets),
non-posted (non-posted record packets) and completion (read completions and completion record
packets). Credits count flits of packets, header included. Each receiver advertises, per
class, a cumulative limit modulo 4,096: the number of flits it has freed since the last cold
restart plus the size of its buffer for that class.

The transmitter counts the flits it has sent in each class (consumed). A packet of class *C*
and *F* flits may be sent only while (consumed\ :sub:`C` + *F* - limit\ :sub:`C`) mod 4,096
is zero or at least 2,048, that is while it is not ahead of the limit. Credits are charged
when a packet first gets its sequence number. A replay does not charge them again, because
the receiver took buffer space only for packets it accepted.

Because the limits are cumulative, a lost credit update is repaired by the next one. The
receiver sends a credit update within 32 cycles of freeing buffer space, and at least every
256 cycles while active. The FPGA grants unlimited completion credit, because the DMA engine
reserves packet-buffer space before it issues a read, and sets the flag in bit 87 of its
credit updates. The host bridge's buffer sizes are its own and are learned only from its
limits. The host bridge must advertise at least one largest packet in each class: 17 flits
posted, 9 non-posted and 9 completion.

Ordering
--------

Packets are delivered in sequence order in each direction. Order between classes is set only
when a packet gets its number, by the transmit arbiter:

* Posted packets may pass non-posted ones. A non-posted packet waiting for credit never
  blocks a posted packet behind it.
* Completions may pass non-posted packets.
* Posted packets never pass posted packets, and a non-posted packet never passes a posted
  packet numbered before it, so a read sees every write sent ahead of it.
* A register read completion never passes a posted write (DMA write, completion, event or
  interrupt write) that the transaction layer accepted before the read's answer was formed,
  even while that write waits for posted credit. The answer waits in its record ring until
  every such write has its sequence number. A driver that reads a register after a completion
  or an interrupt therefore finds every earlier write in host memory. Posted writes accepted
  after the answer was formed do not hold it back.

Link states
-----------

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves on
     - To
   * - DOWN
     - link lost. Outstanding reads have been errored and the epoch flipped
     - next cycle
     - TRAINING
   * - TRAINING
     - the physical layer aligns lanes, eyes and words, and sends training
     - training done at both ends
     - STATUS
   * -
     -
     - retrain timeout
     - DOWN
   * - STATUS
     - status flits are exchanged
     - far status received and, after a cold status, the cold restart finished, then an ack,
       nak, credit update or packet from the far end
     - ACTIVE
   * -
     -
     - 1,024 cycles without completing, errors, flit lock lost
     - RETRAIN
   * -
     -
     - receive clock stopped
     - DOWN
   * - ACTIVE
     - packets flow
     - four replays without ack progress, flit lock lost
     - RETRAIN
   * -
     -
     - receive clock stopped, protocol error
     - DOWN
   * - RETRAIN
     - like TRAINING, but the link layer keeps its state
     - training done at both ends
     - STATUS
   * -
     -
     - retrain timeout (32,768 cycles, 468 us)
     - DOWN

Entering RETRAIN while the replay buffer holds packets counts a retrain. The third retrain
without an ack that frees a packet goes to DOWN instead. A retrain clears the run of replays,
so each retrain follows its own four replays. DOWN clears the count of retrains and the run of
replays, so the warm restart that follows starts both afresh. The retrain timeout is
about three times the 146 us training time of the physical layer.

Status exchange
~~~~~~~~~~~~~~~

In STATUS each end sends its status flit every 64 cycles. When an end receives the far
status it applies it (see below) and from then on also sends acks and credit updates, but
it stays in STATUS. It enters ACTIVE on the first ack, nak, credit update or packet from the
far end, because the far end sends those only after it has received our status. In STATUS an
end drops acks and credit updates that arrive before the far status, and drops repeated
status flits. An active end drops status flits, which only show that the far end has not yet
seen one of our acks or credit updates. A packet or nak that arrives before the far status
is a protocol error.

Retrain
-------

A retrain keeps the sequence numbers, the credits and the replay buffer. After training the
status exchange runs as a warm restart, and the transmitter replays from the far end's next
expected number. Nothing above the link layer sees a retrain except as delay.

Link down and epochs
--------------------

When the link goes down, every read that the FPGA has outstanding completes to its requester
with an error status (ST_LINK_DOWN), the epoch (tag bit 6) flips, and new reads use the new
epoch. A completion whose tag belongs to the old epoch is dropped. Unacknowledged packets stay
in the replay buffer and are resent after a warm restart. Schedulers and descriptor fetch
issue nothing while the link is down.

The epoch is one bit, so a second link down would bring the first epoch back while one of its
completions might still be queued in the host bridge. A tag index and epoch whose read was
errored at a link down is therefore quarantined: it is not reused until the completion of the
old read has arrived and been dropped, or until a cold restart. Only reads whose request had
received a sequence number are quarantined. A request that was still waiting for credit at
the link down is discarded with its read, and its tag is free at once.

Warm and cold restart
---------------------

On a warm restart (neither status flit says cold) the sequence numbers are kept. Each end:

1. Checks that the far end's next expected number lies between its own oldest unacknowledged
   number and its next transmit number, and that the far end's next transmit number is at
   most 64 ahead of its own next expected number. A failure takes both ends to DOWN and the
   next exchange is cold.
2. Frees every replay-buffer packet before the far end's next expected number, because those
   were delivered.
3. Resends the rest with their original numbers.
4. Takes the credit limits from the far status.

A delivered write therefore takes effect exactly once, in both directions, including
register writes toward the FPGA. Step 2 saves link time but is not needed for correctness,
because the receiver drops the duplicates.

An end reports cold after its own reset until it enters ACTIVE. If either status flit says
cold, both ends start from zero: sequence numbers 0, replay buffers discarded, consumed
credits 0 and limits 0 until the first credit update. Both ends discard the packets that
they had queued but not yet numbered, because those belong to the old configuration. The
FPGA also discards received
register writes not yet executed, disables every queue, ends every outstanding read, completes
every DMA job with ST_CANCELLED and clears the tag quarantine, all before it enters ACTIVE. No
write from before a host-bridge reset can land after it. The credit and sequence values in the
status flits are ignored on a cold restart.

After a cold status the FPGA therefore stays in STATUS until this work has finished. It sends
its status flits and acks as usual, so the host bridge enters ACTIVE, but it sends no credit
update, so no register access can arrive meanwhile. Its own STATUS timeout starts only when the
work has finished. The work has finished when the five queue managers have swept every entry,
the transmit engines have flushed, the receive engines have cancelled their held frames and the
completion and event writers are empty, and all of them have stayed so for 15 cycles. The
FPGA then enters ACTIVE on the next ack or credit update of the far end. While the work drains,
the host link raises ``restart_drain``. The DMA engine then ends every read request at once with
ST_LINK_DOWN instead of sending it, and descriptor fetch runs as on an active link, so no unit
waits for the link to finish its restart work. Packets that the far
end sends during this time are accepted and executed in the usual way. The host bridge cannot
tell the wait from a hang by the flits alone, so it must allow the bound below before it gives
up on the first credit update, and its register-read time-out must cover the bound plus the
decoder's own time-out. The wait outlasts a retrain or DOWN in the middle of it, and the status
flits keep their usual contents meanwhile. The time from the cold status to ACTIVE is bounded
as follows:

.. list-table:: Time from a cold status to ACTIVE (core cycles of 14.3 ns)
   :header-rows: 1

   * - Part
     - Cycles
   * - sweep of the transmit queue manager, the longest of the five
     - 4,096
   * - completions, events and writes held behind the sweep, and the 15 quiet cycles
     - up to 1,024
   * - next ack or credit update of the far end
     - up to 256
   * - total
     - 5,376 (76.8 us)

In the top-level ``cold_restart`` case the FPGA enters ACTIVE 59.2 us after the cold status. In ``cold_cancel_96_queues``, with 103 completions cancelled on 66 completion queues, it enters ACTIVE after 4,801 cycles (68.6 us), 699 cycles after the sweep ended.

No work from before the restart reaches the host. Its completions meet their disabled
completion queues and are dropped there, as the interface chapter describes under Requests
that meet. Everything offered to the posted path from the cold restart until the
work has finished is discarded: memory writes of received frames, completion and event entries
that had already been given a slot, and interrupts, the error interrupts that the restart
raises included.

ST_CANCELLED is the one status of work lost to a cold restart, because a driver must tell it
apart from ST_LINK_DOWN, after which the queues keep running and the work can be posted again,
whereas after a cold restart every queue is disabled and must be set up afresh. The reads are
ended by the ``link_down`` pulse that comes a cycle ahead of ``cold_restart``, and the DMA engine
hands them to their requesters with ST_LINK_DOWN. That status stays inside the front end,
because the descriptor fetch, transmit and receive engines answer every job that the cold
restart cancels with ST_CANCELLED, whatever status its read reports.

An end can receive a cold status more than once for one reset. This happens when the far end
has gone active but the cold end never received an ack or credit update before a retrain. The
second cold restart discards whatever was sent in between (register writes of a host driver
that had already started, for example). Every cold restart is therefore reported to the host
bridge's driver as a link event, and the driver starts its set-up again after each one.

Protocol model
--------------

The link protocol is model-checked in Murphi (``model/link.m``, run with
``bash model/run.sh link``, or ``make model``). The model has the FPGA and the host bridge,
one lossy, corrupting channel in each direction, and everything in this chapter that decides
which packet is delivered: sequence numbers, acks, naks, go-back-N, the replay timer,
periodic acks and credit updates, the three credit classes, the status exchange, retrain,
link down with the epoch flip and quarantine, warm restart and cold restart of the host
bridge. It is run at the smallest size at which packets meet:

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sequence numbers
     - modulo 4
     - modulo 2,048
   * - replay buffer
     - 2 packets
     - 64 packets, 512 flits
   * - channel depth
     - 1 flit each way
     - about 40 flits of pipeline each way
   * - credits
     - modulo 4, one packet per class at the host bridge
     - modulo 4,096, flits
   * - traffic per round
     - 2 memory writes and 1 read from the FPGA, completions from the host bridge
     - unlimited
   * - tag indices
     - 1, with the epoch bit
     - 64
   * - retrains without ack progress before DOWN
     - 1
     - 2
   * - faults
     - at most 2 per run: flit lost, CRC error, retrain, link down, host-bridge reset
     - unlimited

A new round of traffic starts only after the link has drained. Every rule compares sequence
numbers and credits modulo, so the model rotates each counter space to start at 0 after every
step. A state therefore stands for every absolute value, and wrap-around is covered at every
position.

A message that a state does not expect stops the check with an error, except where this
chapter says it is dropped (duplicates, old-epoch completions, repeated status flits, acks
and credit updates before the far status). The model checks:

* Data: every memory write is delivered exactly once and in order, and a write from before a
  host-bridge reset never lands after it. Each write carries its number as a model-only
  field.
* Ownership: a tag is either owned by an outstanding read or quarantined, never both. A
  completion is delivered only to the read of its tag and epoch, checked with a count of
  link downs (modulo 4) carried as a model-only field.
* Order: packets are accepted only in sequence order, acks and naks fall inside the window,
  the status checks of a warm restart pass, and two active ends agree on the numbers.
* Credit safety: a packet never arrives at a full receive buffer.
* Deadlock: no reachable state is without a next step (Rumur's deadlock detection), and from
  every reachable state the link can drain completely, with every credit returned, every read
  completed and no tag quarantined (a Rumur liveness property). Because faults are limited,
  a state whose faults are used up must drain by the protocol alone, without a retrain to
  help it.

Run figures
~~~~~~~~~~~

``bash model/run.sh link`` (Rumur v2025.02.02, one thread, gcc -O2 -mcx16):

.. code-block:: text

   Status:

           No error found.

   State Space Explored:

           2044723 states, 9775572 rules fired in 114s.
   PASS link: 2044723 states, 9775572 rules fired in 114s. (wall 114 s)

``bash model/run.sh tests/cases/model_bad_link.m`` checks a copy of the model in which a warm
restart renumbers the unacknowledged packets from the far end's next expected number, as the
first plan had it. It fails, as it must:

.. code-block:: text

   The following is the error trace for the error:

           posted write lost, repeated or out of order
   ...
           1 error(s) found.
   ...
   FAIL model_bad_link: verifier exited with status 1 after 4 s

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* More than two faults in one run, more than one flit in flight each way, and more than one
  read per round. With the constants changed, a run at channel depth 2 with one fault and one
  write per round passed (725,840 states, 42 s). Depth 2 with two faults explored 6.2 M
  states but did not finish its liveness pass within the time limit, and earlier runs with
  unlimited faults and traffic did not finish either.
* Register writes toward the FPGA. The model has the switch ``HOST_WRITES`` for them, off in
  the released run for time. The host bridge's replay and warm restart are checked with its
  completions instead, which use the same transmitter.
* Flit lengths. A packet is one unit of credit and one replay-buffer slot, so the flit
  accounting of credits and the 512-flit buffer limit are not checked.
* Periodic acks and credit updates that repeat what the far end already holds, and a second
  control flit of one kind while the first is in flight. They change no state at the far end.
* Timer values. Timers are nondeterministic, so the model shows that the rules are safe for
  any timing, but not that the chosen values avoid needless replays. The replay timer may
  expire whenever packets are unacknowledged, also while new packets or a replay are still
  going out, as the restart rule of the replay timer allows. The repair time that the rule
  bounds is not checked by the model.
* The physical layer, which the model reduces to a training step that needs both ends and
  that empties both channels.
* The time that the FPGA's cold-restart work takes. The model completes it in the step that
  applies the cold status. The credit updates that the FPGA holds back meanwhile behave like
  lost ones, which the model covers.
* A reset of the FPGA alone, and more than one tag index.

Decisions
~~~~~~~~~

Writing the model fixed these rules, which the plan left open:

* How an end knows that the status exchange is complete without a further flit type: an ack,
  nak, credit update or packet from the far end proves that the far end has our status.
* Which messages each state drops and which are errors.
* The tag quarantine, and that it covers only reads whose request had a sequence number.
* That a repeated cold status is a second cold restart, reported to the driver, and that the
  cold flag is cleared only on entering ACTIVE.
* That a credit limit of zero is assumed after a cold restart until the first credit update,
  and that credits are charged once per packet, not per transmission.
* That DOWN clears the count of retrains without progress. The model keeps no run of replays,
  because it starts a retrain as a fault.
* That a corrupted flit of any type is answered with a nak while active, since its type
  cannot be trusted.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample the checker found is kept as an event sequence in ``tests/cases``
for the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Model
     - Result
     - Fix
   * - ``link_cex_no_replay_timer``
     - replay timer switched off
     - deadlock: a memory write and a read request fill the window and both are lost, and
       nothing makes the receiver send a nak
     - replay timer
   * - ``link_cex_epoch_wrap``
     - no tag quarantine
     - "completion for a tag with no read": a completion of epoch 0 is still queued in the
       host bridge after two link downs and arrives in the next epoch 0
     - tag quarantine
   * - ``link_cex_unsent_read_quarantine``
     - quarantine of every errored read
     - deadlock: a read waiting for non-posted credit is errored at link down, and its tag
       waits for a completion that can never come
     - quarantine only reads with a sequence number
   * - ``link_cex_repeated_cold``
     - first version, in which only work from before the first cold status was cancelled
     - "register write lost, repeated or out of order": the host bridge sees the FPGA's cold
       status twice and discards a register write sent in between
     - every cold restart, a repeated one included, cancels all outstanding work and is
       reported to the driver
   * - ``link_cex_warm_renumber``
     - ``tests/cases/model_bad_link.m``
     - "posted write lost, repeated or out of order": a delivered, unacknowledged write is
       renumbered and delivered again
     - sequence numbers kept across a warm restart

The event files use one event per line, and ``#`` starts a comment:

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``link up cold``, ``link up warm``
     - train and complete a status exchange of that kind
   * - ``power up fpga cold``, ``link status fpga cold, host warm``
     - reset or status exchange with the given cold flags
   * - ``host grant posted=N nonposted=N``
     - host bridge advertises that many packets of credit
   * - ``fpga write seq=N``, ``fpga read tag=T epoch=E [seq=N]``
     - the FPGA issues a memory write or read
   * - ``host register write seq=N``
     - the host bridge sends a register write
   * - ``drop f2h seq=N``, ``drop h2f ack``, ``drop h2f credit``
     - lose that flit on the wire
   * - ``hold h2f completions``, ``release h2f completions``, ``hold h2f ack``
     - keep the host bridge from sending those flits, then let it
   * - ``retrain fpga``, ``retrain host``, ``link down fpga [before status]``
     - start a retrain or a link down at that end
   * - ``idle N``
     - wait N core cycles
   * - ``expect ...``
     - the outcome the testbench must observe

Implementation
--------------

The link layer is ``lnic_link_layer`` with its receiver ``lnic_link_rx`` and transmitter
``lnic_link_tx``. The transaction layer is ``lnic_transaction_layer`` with three record
assemblers (``lnic_transaction_records``), and ``lnic_host_link`` joins the two. Everything runs
in the core clock and handles one flit a cycle each way. The CRC functions are in
``lnic_link_crc_pkg``. Each CRC output bit is the parity of a fixed set of input bits. The
CRC-32 is split into a data term, computed a stage ahead, and a state term, so only a 32-input
parity sits in the loop. The state term and the CRC-16 of the packet CRC are flat parity trees
whose sets are computed at elaboration. The CRC-32 data terms (flit bits [127:48] and [47:0])
and the CRC-16 of a flit body are XOR networks instead, in which a pair of inputs shared by
several output bits is XORed once and reused. Their tables are generated by
``python3 flow/link_crc_xor.py``, which also checks every network against the serial CRC, and
are pasted into the package between the marked lines. Each direction has one CRC-32 data
network and one CRC-16 network for packet headers. The transmitter has a second, smaller CRC-16
for control flits, whose bodies hold at most 52 bits that are not constant, because a control
flit can leave in the same cycle as a packet header is sealed.

The outstanding, numbered and quarantined read tags are four 64-bit registers, and each tag's
next state is written out bit by bit from its own tag compare. The tag of a completion beat is
also registered as two one-hot groups of eight (bits 2 to 0 and bits 5 to 3). A tag finishes or
leaves quarantine from its own state bits and the AND of its two group bits, and the beat is
delivered when any tag hits, so no 64-way select sits between the beat register and the tag
state or ``cpl_valid``.

Short completions are unpacked two records a cycle and go to the DMA engine in beats of one or
two data records, every beat with the status of its completion. A beat normally holds the data
records of one flit. When the header sits in the low record and the completion has two or four
data records, each beat pairs the high record of one flit with the low record of the next, so
that the beats of a descriptor read stay whole 16-byte entries. The high record of every flit is
kept for that case. A flit ends at most one beat and at most one completion, and the low half
of a beat comes from the low record, the high record or the kept record, and the high half from
either record or zero.

.. list-table:: Beats of a short completion
   :header-rows: 1

   * - Header record
     - Data records
     - Beats
   * - high
     - 1 to 4
     - 16 bytes each, the last one the rest (30 bytes as 16 and 14)
   * - low
     - 2 or 4
     - 16 bytes each, the last one the rest
   * - low
     - 1 or 3
     - the first data record alone, then the rest (20 bytes as 8 and 12)

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Built from
   * - replay buffer
     - 512 flits
     - four DP16KD, 512 x 36
   * - receive store-and-forward buffer
     - 512 flits, of which about 40 are in use at full rate
     - four DP16KD, 512 x 36
   * - packet table (first flit, length, CRCs) by sequence number modulo 64
     - 64 x 62 bits
     - two DP16KD, 512 x 36
   * - copy of the first flit of each packet, read when acks free the replay buffer
     - 64 x 9 bits
     - distributed RAM
   * - register records waiting for the register bus
     - 32 flits
     - four DP16KD, 512 x 36
   * - record packets being assembled (posted, non-posted, completion)
     - 16 records each
     - distributed RAM

The receive buffer needs only two maximum packets, but 128 bits take four EBRs at any depth, so
its depth costs nothing. The packet table and the register records were moved out of
distributed RAM because each DPR16X4 takes six LUT sites, and these two memories took 110 of
them. The unit therefore uses fourteen EBRs, eight more than the architecture's estimate of six.

The packet table is written once, when the packet's CRC is sealed, and the transmitter reads the
entry of the next packet a cycle before it sends it. A packet can therefore be sent from the
second cycle after its seal. The register records are read a cycle ahead in the same way and copied
into fabric registers before the register engine decodes them, because the block RAM output is
too slow for the decode. An entry is seen by the register engine from the third cycle after it
was written, and the first entry after a pop two cycles after the pop.

Receive path
~~~~~~~~~~~~

A flit on ``rx_flit`` is registered, its CRC-16 syndrome and CRC-32 data terms are computed in
the next stage, and the framing stage then sorts it as a control flit, a header or a payload
flit. Header and payload flits are written into the receive buffer as they arrive. The packet
CRC is compared two stages after the last flit, and the sequence number one stage later. An
accepted packet is read out whole at one flit a cycle, and its header reaches the transaction
layer 8 cycles after its last flit was on ``rx_flit``. A packet that fails a check is simply
never read. The transaction layer accepts a flit every cycle: read completions go to the DMA
engine, short completions are unpacked two records a cycle, and register records go to the
register FIFO, whose space the posted and non-posted credit covers. A completion beat appears
on ``cpl_*`` 2 cycles after its flit reaches the transaction layer, once its tag has been
checked against the outstanding reads and the quarantine.

The front end advertises 18 flits of posted credit and 12 of non-posted credit, enough for one
maximum record packet (9 flits) in each class with room to spare. Credit for a register record
flit returns when its second record has been picked.

The register engine takes the records from the front copy of the register FIFO in order, low
record first. A register write is placed in the request register and offered on ``reg_req_*``,
and the next record is picked in the cycle in which the write is taken, so writes need no wait
for their answers. The engine counts the write answers still owed. A register read is offered in
the same way, but the engine then waits until the read has been answered and its answer pushed
into the completion ring before it picks the next record. The decoder answers in order, so an
answer that arrives while no write answer is owed belongs to the read. A flit is popped when its
second record is picked, and the next front copy is ready two cycles later, so register writes
flow at one every two cycles when the decoder takes them at that rate. Null records and the
empty entries of memory writes are passed over without an access.

Transmit path
~~~~~~~~~~~~~

The transaction layer offers one packet per class, and the intake grants posted packets first,
then completions, then non-posted packets, each only while its credit allows and the window
and the replay buffer have room. The header gets its sequence number at the grant and is
written into the replay buffer with its CRC fields zero, followed by the payload. The CRC-32
and the header CRC-16 are ready three cycles after the last payload flit, and they are patched
into the header flit as it is read out. A packet's header reaches ``tx_flit`` 6 cycles after its
last payload flit was written when the link is otherwise idle (8 cycles from the grant for a
two-flit packet). These figures follow from the pipeline and were not measured again after the
packet table moved to block RAM. Control flits are placed only between packets, in the
order status, nak, ack, credit update.

Records of each class wait in a ring of 16. A grant takes every record present, and records
keep arriving while that packet is sent, so records share a header under load and wait for
nothing at light load. A DMA write is offered only once the posted records taken before it have
been granted, and no posted record is taken while a DMA write waits in the intake, so the three
posted sources reach the link in the order their transfers were accepted. A read request is
pushed at most every second cycle, because the tag at the head of the read intake is checked
against the outstanding and quarantined tags in the cycle before.

The grant itself uses registered figures: the credit left per class, the window and the
replay-buffer room are each a cycle old, which is safe because the intake is busy in the cycle
after every grant. The request of each record ring is a register too, computed from the next
count, the next grouping and whether a packet will still be in flight.

The register read answers wait behind posted work by a count. The transaction layer counts
the posted items (DMA writes, short writes and interrupts) that it has accepted and not yet
seen granted, and when an answer is pushed into its ring it loads that count into a fence.
Every grant of posted items lowers the fence by the number of items granted, and the
completion ring requests only while the fence is zero. Accepts and grants are counted a cycle
late, so the answer's request rises two cycles after the grant that clears the fence, which is
no later than the intake could take it.

A record assembler computes the next count, pair count and flit count from its registers for
both values of the push, and the push only selects between the two results. The last take, which
comes from registers, chooses beforehand between the count and the records left behind the
packet. Two registered room flags (one free slot, three free slots) stand in for a free count.
Whether the pair being sent is the last one, and how many records are left from it to the end
of the packet, are kept in registers that are updated at the grant and at each take.

The payload reaches the intake as an AND-OR of the write beat and the three rings, with every
select taking in ``tx_data_ready`` and the null padding, and the intake merges it with the
header by another AND-OR. The two beats of the write intake stay in place and only the front
moves, because that select folds into the payload terms.

Acks, naks and a warm restart all release the replay buffer to the number held in
``release_seq``. The link layer loads the far expected number into it when a status arrives, so
in the cycle of a warm start it already holds the release point, and the window check, the
packet table read and the sequence compares start from registers.

Ports toward other units
~~~~~~~~~~~~~~~~~~~~~~~~

The DMA engine, the event writer and the schedulers are placed far from the host link, so every
output of ``lnic_host_link`` toward them comes straight from a register, and every input is
registered before it reaches any wider logic. A ready never depends on a valid of the same
cycle. Each input has a small intake instead:

.. list-table::
   :header-rows: 1

   * - Input
     - Intake
     - Ready
     - Added latency
   * - ``rd_req_*``
     - two entries, the head is checked against the tags and then pushed
     - high while the intake will not be full
     - 1 cycle
   * - ``wr_*``
     - two beats
     - high while the intake will not be full, low at a packet boundary while a record waits
     - 1 cycle
   * - ``sw``, ``irq_vector``
     - one record for both sources
     - raised the cycle after a valid is seen, for one source at a time, never while a record
       or a first write beat waits
     - 1 cycle

When a short write and an interrupt wait together, the intake takes them in turn, so it keeps no
order between the two sources. The event writer therefore offers an interrupt only after every
event write ahead of it has been accepted.

A read accepted into the intake is outstanding for the DMA engine. If the link goes down before
it is pushed, it is dropped without a sequence number, so it is not quarantined, and the DMA
engine errors it together with every other read accepted up to the pulse. A read whose tag is
still quarantined waits at the head of the intake. A memory write's first beat and a record
taken in the same cycle go to the link in that order. Memory write beats go into the packet as
they arrive, so the bytes of ``wr_data`` after the payload in the last beat must be zero.

``cpl_valid`` is a register. A beat delivered in the cycle before a link down is still presented
in the cycle of the ``link_down`` pulse, and the DMA engine drops every beat presented with
``link_down``. ``cold_restart`` has its own register at the boundary and follows ``link_down``
by one cycle.

The link layer keeps two copies of its ``link_down`` register and four of its cold-restart
register, each marked ``keep``. ``link_down`` at the port leaves from its own copy, and the
transaction layer uses the other. The cold-restart copies go to the read path, the tag state,
the register engine and the boundary register. The posted intake has its own register, which
stays high until the cold restart has finished. In the register engine and the posted intake
these registers only clear or gate registers. A record taken, a register record popped
or an answer pushed in the cycle of the cold restart is dropped by the clear of its ring in that
same cycle, and the credit of a popped record is not returned, so no packet or credit from
before the cold restart reaches the link. ``link_state``, ``link_epoch``,
``crc_errors``, ``replays`` and ``retrains`` are registered once more at the boundary, so the
register decoder sees a change one cycle after the link layer makes it (two cycles for
``retrains``, which counts a cycle after the retrain starts).

The link layer keeps its state as registered flags (down, training or retrain, status, active,
and status or active), and every decision reads the flags. The encoded state only feeds
``link_state``. The cold and warm start are decided in the cycle the far status arrives and are
registered, so they still follow the arrival by one cycle, as described under Status exchange,
but the state flags no longer reach the release and reset logic behind them. ``rx_clock_alive``,
``phy_up`` and ``phy_lost`` are registered as they enter the link layer, and ``tx_training`` leaves
it from a flop, so every signal between the link layer and the physical layer starts or ends at a
flop. Each of these adds one cycle to its reaction.

Choices not fixed by the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Training flits never reach the link layer, so an end cannot see the far end finish its
  training. An end leaves TRAINING or RETRAIN only after ``phy_up`` and ``sweep_done`` have
  both been high for ``TRAIN_HOLD`` cycles (4,096, 58.5 us) while it sends training itself. The
  far end, which started training at about the same time, has then finished too.
* For the same reason an active end cannot see the far end fall back to training while flit
  lock holds. An active end that receives no control flit or packet for 1,024 cycles starts a
  retrain. The far end repeats acks and credit updates at least every 256 cycles while it is
  active, so this never happens on a working link.
* Before it sends training, the transmitter lets its own output FIFO and the physical layer's
  FIFO empty (32 cycles), so no flit from before a retrain is sent after it.
* A CRC error received in STATUS starts a retrain, as the state table says.
* A cold restart pulses ``link_down`` and, a cycle later, ``cold_restart``, because the DMA
  engine ends outstanding reads only on ``link_down``. The jobs of those reads complete with
  ST_CANCELLED, as described under Warm and cold restart. The epoch flips only on a real link
  down.
* ``link_active`` is high in ACTIVE while ``sweep_done`` is high.
* ``restart_done`` comes from the top level, which registers the OR of the units' busy
  outputs (``sweep_busy`` of the queue managers, ``restart_busy`` of each transmit and receive
  engine, ``busy`` of the completion and event writers, and the error and arm requests of the
  register decoder) and raises ``restart_done`` after 15 quiet cycles. The link layer ignores
  it for the first 31 cycles after a cold start, because it is still high from before.
* The transaction layer's ``cold_posted`` is a level that stays high from the cold start until
  the work has finished, and every posted input taken meanwhile is dropped. ``restart_drain``
  is the same level a cycle later from its own flop, toward the DMA engine and descriptor fetch. A memory write
  still open at the port when it falls is swallowed to its last beat.
* ``posted_idle`` is high when no record is waiting, no DMA write is being sent, both posted
  intakes are empty and none of the three posted inputs is valid. It is registered.
* A read completes in exactly one completion (a packet, or a short completion of records).

Tests
~~~~~

``bash tests/link/run.sh`` lints the unit with Verilator and ``read_slang``, checks the CRC
functions against the CRC-32/MPEG-2 and CRC-16/IBM-3740 check values of "123456789", and runs
two Verilator testbenches:

* ``tb_link_pair`` connects two link layers through a channel of 24 cycles that drops and
  corrupts flits and holds back ``tx_flit_ready`` at random. Every packet is checked to arrive
  exactly once, whole and in order within its class. Its tests are clean traffic, random
  errors, a lost tail of packets (replay timer), credit stalls (a non-posted packet waiting for
  credit must not hold back posted packets), retrains, link down and a reset of one end alone
  (cold restart). The ``limit`` test loses every packet toward the host until the front end
  goes DOWN, which must come after exactly 12 replays and 2 retrains, and then lets the warm
  restart resend them. The link must not go down again, and clean traffic after it must count
  no replay. The ``cold_hold`` test holds ``restart_done`` low for 6,000 cycles after a reset of
  the host end. The front end must stay out of ACTIVE with its posted flush high, the host end
  must go active but deliver no packet, and no retrain may start.
* ``tb_host_link`` runs ``lnic_host_link`` against a link layer with a host-bridge model that
  answers reads, checks every posted write in acceptance order, and sends register writes and
  reads. A register file answers the register bus and a DMA model checks every completion byte.
  The host-bridge model answers most reads of up to 32 bytes with short completions, packing
  those that are due together into one packet. Its tests are traffic, random errors, header bit
  flips toward the front end, two link downs with reads in flight, and short completions, in
  which most reads are short and a tenth of the completions carry an error status with the
  read's length or another. The bytes after the payload in the last flit of every packet toward
  the host must be zero. A drained link must hold no quarantined tag. Every register read
  answer must reach the host after every posted write that the unit had accepted when the
  answer was formed. It also replays the five ``link_cex_*`` event files.

The header flip test runs four rounds, each with its own seed for the flips, and flips one
header bit in a quarter of the packets toward the front end. Half of the flips hit the type or
the length, because the packet CRC covers every other header field as well, so only a packet
framed by a bad type or length shows what the header CRC adds. No flip may take the link down
or error a read. The test runs with seeds 1 to 4.

The script then plants six faults in copies of the RTL (no tag quarantine, no replay timer,
quarantine of unsent reads, cold flag cleared at the status, delivered packets resent and taken
again, no header CRC check) and fails unless the matching test fails on each. The header flip
test must fail on each of seeds 1 to 4 without the header CRC check.
``bash tests/link/run.sh header_flips`` builds ``tb_host_link`` and runs only the header flip
test, which is the check of the planted fault for ``flow/faults.py``. ``LINK_BUILD`` names
another build folder.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

``bash tests/link/timing.sh`` synthesizes ``lnic_host_link`` alone with Yosys (``read_slang``,
``synth_ecp5``) and places and routes it with nextpnr-ecp5 0.11.1 out of context
(``--85k --package CABGA756 --freq 93``), seeds 1 and 2, at grades 8 and 7. The target of
93 MHz is a third above the 70 MHz core clock. The script fails unless every run meets it.

.. list-table:: Synthesis of lnic_host_link
   :header-rows: 1

   * - LUT4
     - TRELLIS_FF
     - CCU2C
     - TRELLIS_DPR16X4
     - DP16KD
   * - 6,878
     - 3,175
     - 403
     - 260
     - 8

nextpnr counts 9,586 logic cells (11 % of the device) once the carry and distributed-RAM cells
are included. That is well above the architecture's estimate of 4,000 LUTs for the whole host
link, which also covers the physical layer.

.. list-table:: Routed clock frequency, out of context
   :header-rows: 1

   * - Grade
     - Seed 1
     - Seed 2
     - Target
   * - 8
     - 95.62 MHz
     - 96.83 MHz
     - met
   * - 7
     - 84.91 MHz
     - 83.92 MHz
     - missed

The first routed run at grade 8 reached 53 MHz. The CRC functions were written as 128-step
loops, which synthesis kept as long chains (12,454 LUT4 in all). Rewriting them as parity
trees from matrices computed at elaboration cut the unit to 7,288 LUT4 and moved the critical
path into the intake. The paths that followed, and their fixes, were:

.. list-table::
   :header-rows: 1

   * - Path
     - Fix
     - Grade 8, seed 1
   * - record count, packet length, credit arithmetic, grant
     - credit left per class, window and buffer room kept in registers
     - 62 MHz
   * - receive block RAM output into the short-completion unpacking
     - block RAM output registered again
     - 78 MHz
   * - far status check into the release of the replay buffer
     - status applied a cycle after it is checked, acks registered with the number they free
     - 84 MHz
   * - read request tag lookups into the record count
     - tag checked a cycle before the read is taken
     - 86.8 MHz
   * - grant into the 128-bit write mux, block RAM and tag registers
     - replay buffer and packet table written from the CRC input register, header selected by
       the one-hot grant, numbered tags moved a cycle after the grant
     - 95.6 MHz

The intakes and output registers toward the DMA engine and the event writer cost about 450
LUT4 and 700 flip-flops. The figures below come from ``read_slang`` and ``synth_ecp5`` of
``lnic_host_link`` alone and nextpnr-ecp5 0.11.1 at grade 8 with ``--placer static --freq 93``,
seeds 1 and 2. Grade 7 was not rerun.

.. list-table:: lnic_host_link before and after the boundary registers
   :header-rows: 1

   * - RTL
     - LUT4
     - TRELLIS_FF
     - CCU2C
     - TRELLIS_DPR16X4
     - DP16KD
     - Seed 1
     - Seed 2
   * - before
     - 6,878
     - 3,175
     - 403
     - 260
     - 8
     - 91.95 MHz
     - 94.89 MHz
   * - after
     - 7,334
     - 3,884
     - 400
     - 260
     - 8
     - 93.56 MHz
     - 102.29 MHz

At grade 7 the worst path is the record count update in ``lnic_transaction_records``
(count, packet end compare, next count, pair count, length register), 11.8 ns against
10.75 ns. Computing the pair count for each possible next count from registers and selecting
among them would take two adders off it. That change was made later and is described at the end
of this section. Hold time is not reported by
these runs, and the unit has not yet been timed inside the full design.

The packet table and the register records were then moved to block RAM, and the free-record
count of each record assembler became a register. The table gives ``read_slang`` and
``synth_ecp5 -nowidelut`` of ``lnic_host_link`` alone. LUT sites are LUT4 + 2 x CCU2C + 6 x
DPR16X4, and TRELLIS_COMB is nextpnr's count after packing.

.. list-table:: lnic_host_link before and after the block RAM moves, ``-nowidelut``
   :header-rows: 1

   * - RTL
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - DP16KD
     - LUT sites
     - TRELLIS_COMB
   * - before
     - 7,018
     - 397
     - 260
     - 3,884
     - 8
     - 9,372
     - 9,706
   * - after
     - 6,657
     - 397
     - 134
     - 4,045
     - 14
     - 8,255
     - 8,589

The after row was synthesized before the free-record count became a register. With the default
``synth_ecp5``, as ``tests/link/timing.sh`` runs it, the final RTL gives 7,132 LUT4, 405 CCU2C,
134 DPR16X4, 4,060 FF and 14 DP16KD, and nextpnr-ecp5 at grade 8 with ``--placer static`` reaches
100.26 MHz (seed 1) and 98.60 MHz (seed 2). The ``-nowidelut`` netlists miss 93 MHz both before
(91.23 and 92.92 MHz) and after (89.21 and 88.09 MHz, before the free count became a register),
on the record count paths of ``lnic_transaction_records`` and the ``link_down`` fan-out into the
non-posted records. Grade 7 was not rerun.

The tag state, the short-completion unpacking and the CRC data terms were then rewritten to
take fewer LUTs, as described under Implementation, with no change at the ports. The table
gives ``read_slang`` and ``synth_ecp5 -nowidelut`` of ``lnic_host_link`` alone and nextpnr-ecp5
at grade 8 with ``--placer static --freq 93``. LUT sites are counted as above.

.. list-table:: lnic_host_link before and after the LUT cut, ``-nowidelut``
   :header-rows: 1

   * - RTL
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - DP16KD
     - LUT sites
     - Seed 1
     - Seed 2
   * - before
     - 6,734
     - 405
     - 134
     - 4,060
     - 14
     - 8,348
     - 91.49 MHz
     - 94.92 MHz
   * - after
     - 5,746
     - 405
     - 134
     - 4,060
     - 14
     - 7,360
     - 94.42 MHz
     - 97.41 MHz

Most of the saving came from the tag state (about 290 LUT4) and the short-completion unpacking
(about 510). The XOR networks saved about 190 in the whole unit. Synthesized alone, the CRC
functions of both directions still come to about 1,800 LUT4, and the tag lookups and updates
take about 850 in the netlist. The unit remains well above the
architecture's estimate of 4,000 LUTs for the whole host link. Grade 7 was not rerun.

In the placed whole design the worst core-clock paths of the host link started at the
cold-restart and ``link_down`` registers, which drove the record assemblers, the transmitter
credits and the DMA engine from one flop each, at the warm-start select in front of the release
compares of the transmitter, and at the link state registers that also fed the register
decoder. The changes under Ports toward other units and Transmit path address these. No port
moved by a cycle except the five status outputs, which the register decoder only reads, so no
rate or bound of this chapter changes. The table compares ``synth_ecp5 -nowidelut`` of
``lnic_host_link`` alone and nextpnr-ecp5 at grade 8 with ``--placer static --freq 93``.

.. list-table:: lnic_host_link before and after the register copies, ``-nowidelut``
   :header-rows: 1

   * - RTL
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - DP16KD
     - LUT sites
     - Seed 1
     - Seed 2
   * - before
     - 5,746
     - 405
     - 134
     - 4,060
     - 14
     - 7,360
     - 94.42 MHz
     - 97.41 MHz
   * - after
     - 5,895
     - 450
     - 134
     - 4,168
     - 14
     - 7,599
     - 100.83 MHz
     - 102.72 MHz

The logic depth of the paths was counted in the netlists as LUT4 and CCU2C cells between two
flops.

.. list-table:: Logic depth of the placed worst paths
   :header-rows: 1

   * - Path
     - Before
     - After
   * - cold restart to the posted record count, length, flits and free count
     - 4 LUT4, 4 CCU2C
     - 7 LUT4
   * - cold restart to any flop
     - 5 LUT4, 6 CCU2C
     - 9 LUT4
   * - ``link_down`` to any flop
     - 6 LUT4, 6 CCU2C
     - 7 LUT4
   * - ``link_down`` and ``cold_restart`` to the port toward the DMA engine
     - shared flop
     - own flop
   * - any flop to the posted record count, length, flits and free count
     - 4 LUT4, 6 CCU2C
     - 9 LUT4
   * - any flop to ``send_seq``
     - 8 LUT4, 6 CCU2C
     - 8 LUT4, 6 CCU2C
   * - status toward the register decoder
     - shared state flops
     - own flops

The ``send_seq`` path now starts its compare chains at registers, but the select behind them is
still eight LUTs deep. The cold-restart copies drive 2 to 130 loads each, but up to nine LUTs
still follow them, mostly in the register engine and the posted intake. The unit has not yet
been placed again in the whole design, and grade 7 was not rerun.

In the placed whole design the worst core-clock path then ran from the tag of a completion beat
through a 64-way select of the owned tags into the tag state, 10 LUT levels and 14.58 ns against
14.29 ns. The beat tag is now also registered as two one-hot groups, as described under
Implementation, and the beat still reaches ``cpl_*`` 2 cycles after its flit. The figures are
``synth_ecp5 -nowidelut`` of ``lnic_host_link`` alone and nextpnr-ecp5 at grade 8 with
``--placer static --freq 93``. The before row includes the cold-restart change above.

.. list-table:: lnic_host_link before and after the one-hot beat tag, ``-nowidelut``
   :header-rows: 1

   * - RTL
     - LUT4
     - CCU2C
     - FF
     - TRELLIS_COMB
     - Seed 1
     - Seed 2
   * - before
     - 5,874
     - 450
     - 4,168
     - 7,984
     - 94.70 MHz
     - 102.43 MHz
   * - after
     - 5,871
     - 450
     - 4,184
     - 7,981
     - 102.32 MHz
     - 105.12 MHz

.. list-table:: Logic depth on the completion delivery path, LUT4 between two flops
   :header-rows: 1

   * - Path
     - Before
     - After
   * - beat tag to the outstanding, numbered and quarantined tags
     - 12
     - 5
   * - beat tag to ``cpl_valid``
     - 10
     - 5
   * - ``up_flit`` to the beat tag registers
     - 4
     - 5

The unit has not yet been placed again in the whole design, and grade 7 was not rerun.

At grade 7 the unit missed the core target on every seed. The worst path ran from the count of
the posted record ring through its request, the credit compare and the grant into the CRC
input register of the transmitter, 11.38 ns against 10.71 ns on seed 1. The request of each
record ring is now a register, computed from the next count, the next grouping and whether a
packet will still be in flight, which takes two LUT levels and their routing off the path. The
figures are ``OOC_BUILD=... bash flow/ooc.sh lnic_host_link 7 SEED`` (``synth_ecp5 -nowidelut``,
nextpnr-ecp5 with ``--placer static``, target 93.41 MHz). The after row also contains the
replay-timer change and the fence of the register read answers.

.. list-table:: lnic_host_link at grade 7 before and after the registered ring request
   :header-rows: 1

   * - RTL
     - LUT4
     - CCU2C
     - FF
     - Seed 1
     - Seed 2
     - Seed 3
   * - before
     - 5,871
     - 450
     - 4,184
     - 87.87 MHz
     - 82.09 MHz
     - 83.97 MHz
   * - after
     - 5,958
     - 471
     - 4,213
     - 101.72 MHz
     - 95.72 MHz
     - 95.47 MHz

The worst paths after the change run from the link state into the control flit body of the
transmitter (seed 2) and from the short-write intake through the posted ring into the CRC input
register (seed 3), both about 10.45 ns. Hold time is not reported by these runs.

Counted in the synthesized netlist, the inputs ``sw_valid`` and ``irq_valid`` still pass five
LUT levels before their flop, ``rd_req_valid`` and ``wr_valid`` four, and ``reg_rsp_valid``
eight, through the register engine into the address of the register FIFO block RAM. Registering
``reg_rsp_*`` at the port removed that path but added a cycle to every register access, which
lowered the per-port rates of the ``full_64`` case by 0.2 to 0.7 %, so it was not kept. The
replay buffer and the packet table of the transmitter still feed logic straight from the block
RAM read, without the output register.

The register engine was then changed to offer a write in the cycle in which the one before it is
taken, and the link state was kept as registered flags, as described under Receive path and Ports
toward other units. In the placed whole design at grade 7 the link state register had driven the
retrain counter enable, the status check and the state itself through six LUT levels (14.4 to
14.5 ns against 14.29 ns). The figures are ``OOC_BUILD=... bash flow/ooc.sh lnic_host_link 7 SEED``
(target 93.41 MHz). The before row is the last row of the table above.

.. list-table:: lnic_host_link at grade 7 before and after the register engine and state flags
   :header-rows: 1

   * - RTL
     - LUT4
     - CCU2C
     - FF
     - Seed 1
     - Seed 2
     - Seed 3
   * - before
     - 5,958
     - 471
     - 4,213
     - 101.72 MHz
     - 95.72 MHz
     - 95.47 MHz
   * - after
     - 5,953
     - 471
     - 4,227
     - 96.58 MHz
     - 100.99 MHz
     - 101.68 MHz

The worst paths after the change run from the front copy of the register FIFO, which the flow
moves into the block RAM output register, through the record decode and the pop into the read
address of the same block RAM (seed 1, 10.35 ns), and from the active flag into the control flit
body of the transmitter (seed 3, 9.84 ns). The logic depth was counted in the synthesized netlists
as LUT4 cells, and CCU2C cells entered other than by their carry input, between two flops.

.. list-table:: Logic depth from the link state
   :header-rows: 1

   * - Path
     - Before (state register)
     - After (state flags)
   * - to the flops of the link layer (state, registered cold and warm start, ``link_down``)
     - 10
     - 7
   * - to the receiver
     - 4
     - 3
   * - to the transmitter
     - 10
     - 10
   * - to the transaction layer
     - 7
     - 7

The retrain counter is now enabled from a flop, and the status check no longer lies between the
state and a flop. The target of at most three LUT levels from the state is not met. The flags
still enter the next-state logic (link down and retrain decisions, with the sequence compare
behind ``unacknowledged``) and the flit selection of the transmitter early, so those paths keep
most of their depth, although each flag now drives only its own loads. Registering the timer
compares, the silence count and the control flit decode a cycle ahead would shorten the
next-state logic. The unit has not been placed again in the whole design.
