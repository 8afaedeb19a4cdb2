===================================
Filigree-RXB link protocol models
===================================

The link memory, the link write queue and the free list in ``top_link`` serve every port, and the reader
in ``top_host_read`` follows chains that the ports are still appending to. We model-check this protocol in Murphi
before ``top_link`` and ``top_host_read`` are written. There are two models in ``model/murphi``:
``link_messages.m`` models the units exchanging messages in any order, and ``link_pipeline.m`` models the link
pipeline cycle by cycle. Both follow the rules in the design plan, section "Frame chains and the free list".

``make -C model/murphi`` runs both models with rumur on four threads, and ``make -C model/murphi negative`` runs
the hazard variants described below. Build output goes to ``build/model``. Rumur comes from the Debian package
``rumur``, and its C output is compiled with ``cc -O3 -mcx16 -pthread``. A run longer than five minutes counts as
a failure.

Results
=======

Run on four threads of the development machine, which other jobs shared at the time. With ``-O2`` the cycle model
took 280 s for the same states, too close to the limit, so the C output is now built with ``-O3``.

.. list-table::
   :header-rows: 1

   * - model
     - pointers
     - states
     - rules fired
     - time
     - result
   * - ``link_messages``
     - 4
     - 2,007,486
     - 7,161,656
     - 29 s
     - no error, liveness proved
   * - ``link_pipeline``
     - 5
     - 5,668,021
     - 27,180,646
     - 198 s
     - no error
   * - ``link_pipeline``, pop not held for a queued splice
     - 5
     - 2,241
     -
     - < 1 s
     - fails after 6 cycles
   * - ``link_pipeline``, first cell not held for the earlier append
     - 5
     -
     -
     - 1 s
     - fails after 11 cycles
   * - ``link_pipeline``, chain follow without the taken forward
     - 5
     -
     -
     - 1 s
     - fails after 8 cycles
   * - ``link_messages``, first cell not held for the earlier append
     - 4
     - 9,764
     -
     - < 1 s
     - fails after 17 steps

Both models pass with the plan's rules and the registered link write. With either hazard rule removed, or with
the chain follow forwarding only the issued write, the cycle model fails, which shows that each of them is needed
and that the model reaches the cases they guard. The cover points below were all reached in the passing run.

.. list-table::
   :header-rows: 1

   * - cover point (``link_pipeline``)
     - states
   * - pop reads the entry issued at its edge
     - 2,010,720
   * - chain follow reads the entry issued at its edge
     - 1,794,720
   * - chain follow reads the entry the macros take at its edge
     - 992,640
   * - aborted frame dropped at the head
     - 970,080
   * - reader waits at the last appended cell
     - 683,040
   * - pop reads the entry the macros take at its edge
     - 675,360
   * - every pointer held by frames
     - 586,320
   * - pop of the tail held back by a queued splice
     - 422,880
   * - first cell waits behind its port's append
     - 189,600
   * - both ports have an append queued
     - 29,760

What the models contain
=======================

Both models have two ports and a fresh counter whose capacity is the whole buffer. Each port has a pointer cache of
two entries, a builder, two staging registers, an order queue and an append entry in the link write queue. The
splice FIFO has four entries. A builder makes frames of one to three cells, and a frame of two or more cells can
end in an aborted last cell. While a frame is open, the builder keeps one pointer in reserve, so a cell that is not
the last needs two pointers in the cache.

The link memory holds data (next pointer and the next cell's ``last`` flag). It is not initialised at reset, and
an entry is made undefined again when its cell is handed to a cache. Rumur treats a read of an undefined value as
an error, so every read of a stale entry is caught where it happens. The last appended registers reset to 0, as
in the hardware.

The freeing and refill rules are those of the plan. A delivered frame, or an aborted frame dropped at the head of
its queue, is spliced onto the free-list tail with one link write, and the free tail moves when that write issues.
With the list empty, the splice sets head and tail and writes nothing. Caches are refilled one pointer at a time
from the fresh counter until it is spent, and after that by popping the free-list head. A pop of the tail cell is
held while a splice is queued. Cells retire in order per port, and a first cell retires only after its port's
earlier append has been written.

**Message model.** Every unit is a set of rules that fire in any order: the refill from ``top_link``, the cache
taking a refill, the builder sending a cell, the staging registers taking a cell, retirement, the append issue and
its done message back to the stage, the splice issue, and the reader's four actions (drop, start, send, follow).
Refills and cells cross the partition boundary through a register each, and the top counts the cache occupancy
from the pointers it sent and the cells it received. Any message that its receiver does not expect is an error: a
refill into a full cache, a cell into full staging registers, an append into a full queue entry, an append done
with no append pending and a splice into a full FIFO. The pop and the chain follow are atomic steps on one link
copy, because each is a single-cycle loop in the design.

**Cycle model.** One rule is one core clock cycle. All next values are computed from the present registers and
committed together at the end of the rule. Each cycle takes free inputs: the kind of cell each builder completes
(none, first, middle, last, aborted last or a one-cell frame), whether the host accepts a beat, and the choice of
each arbiter (append issue, refill target and reader port). A free choice covers round robin and every other
order. The model has both link copies, the append entries and splice FIFO, the last appended registers, free-list
head, tail and count, the fresh counter, the pop loop on copy A and the chain-follow loop on copy B.

The link write pipeline is modelled as in ``top_link``. A write issued in cycle n is held in flops during cycle
n + 1 (the issued write) and taken by the macros at the edge that ends it. During cycle n + 2 the same write sits
in a second register (the taken write). A read in a cycle has its address registered at the edge that starts the
cycle, so it can meet two writes that the macros do not yet show: the issued write, which the macros have not
taken, and the taken write, which they take at that very edge. A read of the entry taken at the same edge returns
an undefined value, which is stricter than the macro's old data. A read of the entry named by the issued write
returns the macro's present content. The pop and the chain follow compare their address with both writes and
take the issued write's data on a match, else the taken write's data, else the macro's. The last appended
register and the free-list tail move when their write issues, as in the RTL, so a read in the next cycle finds
the new link only through the issued forward.

The reader sends a cell and follows its link in the same cycle when the cell differs from the port's last appended
register. Otherwise it sends the cell and follows later without a beat.

What the models check
=====================

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - A ghost owner per pointer (fresh, free, cache, staging, frame). Every state is checked so that each
       pointer sits in exactly the place its owner names, with no copy elsewhere. A frame's cells must belong to
       a descriptor in the order queue or to a queued splice. Pops and fresh hand-outs assert the owner.
   * - free list
     - In every state the walk from head through the link memory visits count cells, all free and all written,
       and ends at the tail. A splice asserts that its chain holds exactly the frame's cells, linked head to tail.
       Both walks count the issued write as written, because nothing can overtake it.
   * - data
     - Each cell gets a ghost tag (port, head of its frame, index, last) when the builder completes it. Every beat
       must carry the tag the reader expects, and the frame must end at the cell tagged last.
   * - per-port order
     - A ghost list of frame heads per port in builder order. A finished frame must be the oldest.
   * - stale links
     - The pop and the reader assert that the entry they follow was written since its cell was allocated. A write
       that the macros take must name a free cell or a cell of a frame, never one in a cache or staging register.
   * - write pipeline
     - The issued and the taken write never name the same entry (cycle model).
   * - link copies
     - Both copies hold the same data in every state (cycle model).
   * - cache count
     - The top's count equals the cache plus the refill and cell in flight (message model).
   * - deadlock
     - The message model proves the liveness property "the buffer drains" (from every reachable state, a state
       with no frame, staged cell or queued write can be reached). In the cycle model rumur's liveness pass was
       estimated at about 40 minutes, so it checks an invariant instead: whenever work remains, a write can issue,
       the reader can act, a cell can retire or an open frame can be closed. That rules out stuck states but not
       livelock. Rumur's own deadlock check runs in both models.

What the models leave out
=========================

- The bank schedule. A cell is complete in the cycle its builder sends it, so the model covers any retirement
  order but not the bank timing.
- Sizes. There are two ports rather than four, 4 or 5 pointers rather than 1,024, caches of two rather than
  eight, and frames of at most three cells. Five pointers are the fewest at which a port's first cell can meet
  another port's append (three cells on one port, two on the other).
- The splice FIFO never fills with five pointers, so the reader's stall on a full FIFO is modelled but not reached.
- Order-queue overflow and frames dropped at the builder, because they store no cell. The order queues are deep
  enough never to fill.
- Byte counts, frame status other than aborted, and the link entry's ``poison`` and spare bits.
- The single beat that an aborted frame found closed at the head of its queue sends to the host. The model drops
  the frame with no beat, which changes no link or free-list state.
- The host output and skid registers. The host's accept is a free input.
- Resets, the rx side and the APB counters.
- The order queue's macro and its two registered descriptors. The model's order queue is an array, and a
  descriptor is visible the cycle after its cell retires. The RTL also keeps the reader off an older descriptor for
  one cycle after an advance, which only delays a start.
- The reader's request queue and its held link registers. The model's chain follow is a read of copy B at the
  edge that starts the cycle, with the two forwards, which is what the held register sees once it has watched the
  issued writes.
- In the message model, the same-edge meeting of a pop and a splice. Its steps are atomic, so the pop rule's
  negative variant has nothing to fail on. That hazard is covered by the cycle model only.

Findings
========

With the plan's rules, neither model found an error. The runs showed the following.

- Both single-cycle loops need both forwards. The cover points show the pop and the chain follow meeting each of
  the two writes in between 0.7 and 2 million states. With the macro returning an undefined value for the taken
  write, a missing taken forward fails at once, and the new negative run shows it for the chain follow. The issued
  write is needed because the last appended register and the free-list tail move when their write issues, so the
  reader or the pop may use the new link in the next cycle, before the macros hold it.
- The issued and the taken write never name the same entry, so the order of the two forwards never matters. The
  RTL's newer-first order is kept in the model all the same.
- The pop rule guards a hazard of one clock edge. If the free list holds one cell and a splice issues in the same
  cycle as the pop of that cell, the pop reads the tail's link entry before the splice's write lands. The free
  head is then undefined, and the splice's write goes into a cell that now belongs to a cache. One cycle apart,
  the splice sees the list empty and takes the no-write path, so there is no hazard. This is why only the cycle
  model fails without the rule. The registered write adds no case to it. A splice issued one cycle before the pop
  has already raised the count, and the pop reads the old tail's link through the issued forward.
- The first-cell rule is needed in both models. Without it, the reader compares the first cell of a frame with a
  last appended register that already names the next frame's first cell, and it reads an unwritten link entry.
- An aborted frame dropped at the head can be spliced while its last append is still queued. This is safe because
  appends issue before any splice and the append was queued no later than the splice, so the chain is complete when
  the splice issues. The splice check asserts it.

Decisions
=========

The plan leaves the following open. The models fix them as stated here, and the RTL must follow them.

.. list-table::
   :header-rows: 1

   * - case
     - decision
   * - link write timing
     - The macros take a write from flops at the second edge after it is issued, so a read can meet two writes
       the macros do not show yet.
   * - forwarding compare
     - Each loop compares its read address with the write issued at its read edge (held in flops, taken by the
       macros one edge later) and with the write the macros take at that edge. The issued write wins on a match.
       A write issued in the present cycle is not forwarded.
   * - last appended register
     - Moves when the append issues, not when the macros take it. The reader may follow from the next cycle, and
       the issued forward supplies the link.
   * - free-list tail and count
     - Move when the splice issues. A pop of the old tail in the next cycle reads its link through the issued
       forward, and one a cycle later through the taken forward.
   * - two ports complete appends in one cycle
     - Both append entries load. One write issues a cycle, and the arbiter picks among valid entries. A port
       whose append lost waits, and so does its next first cell.
   * - loading an append entry
     - A later cell retires into its port's entry only if the entry was empty at the start of the cycle, not in
       the cycle the old append issues.
   * - first cell and the earlier append
     - A first cell retires only if its port's entry was empty at the start of the cycle. The descriptor's load of
       the last appended register and an append's load never fall in the same cycle.
   * - empty-list splice
     - The issue cycle's registered count selects the path. A splice onto an empty list still needs a cycle with
       no append, although it writes nothing.
   * - link entry written by a splice
     - Next pointer of the chain head, with ``last``, ``poison`` and spare bits at zero.
   * - pop of the tail held back
     - Only while a splice waits in the FIFO. A splice that has issued needs no hold, because the forwards cover
       its write.
   * - pop of the tail with no splice queued
     - The list becomes empty, and the link data read for it is discarded.
   * - pop and splice in one cycle, list of two or more
     - Allowed. The count changes by the chain length minus one.
   * - splice FIFO full
     - The reader holds a frame's last beat, or the drop of an aborted frame, until a slot is free. Space is
       judged from the count at the start of the cycle.
   * - staging register reuse
     - A staging register freed by retirement takes a new cell from the next cycle on.
   * - refill
     - One pointer a cycle, from the fresh counter while it lasts, to a cache that is below eight in the
       top's count. The count includes refills and cells in flight across the partition boundary.
   * - reader at the last appended cell
     - The cell is sent, and the reader follows its link in a later cycle without a beat, once the last appended
       register moves.
   * - first cell of a frame
     - The reader takes the head from the newest descriptor the cycle after retirement. A closed descriptor with
       one cell is a one-cell frame.
   * - aborted frame known at the head
     - Its whole chain, head to tail from the descriptor, is spliced in one write.

Counterexamples as tests
========================

Each test below is the trace of a negative run, written so that a bench can reproduce it. Cycle 1 is the first
cycle after reset. With the rule in place the same stimulus must pass, with pointer conservation checked through
the free-count register and every frame's data and order checked by the scoreboard. The pointer numbers of the
first-cell and message traces change from run to run, because the four threads reach the error in a different
order.

Pop of the tail while a splice is queued
----------------------------------------

Trace excerpt (``build/model/pipeline_no_pop_wait.trace``), after cycle 5 and cycle 6::

   now.free_count:1
   now.free_tail:0
   now.free_head:0
   ...
   now.issued.valid:true
   now.issued.data.next:1
   now.issued.address:0
   now.free_tail:1
   invariant "free list is sound" failed

.. list-table::
   :header-rows: 1

   * - cycle
     - events
   * - 1 to 3
     - Fresh pointers 0 to 2 are handed out, one a cycle (0 to port 1, 1 and 2 to port 0). Port 1 sends a
       one-cell frame in cell 0 in cycle 2, which retires in cycle 3. Port 0 sends a one-cell frame in cell 1 in
       cycle 3.
   * - 4
     - The reader delivers port 1's frame and queues splice {0}. Cell 1 retires. Fresh pointer 3 goes to port 0.
   * - 5
     - Splice {0} issues onto the empty list: head = tail = 0, count 1, no write. The reader delivers port 0's
       frame and queues splice {1}. Fresh pointer 4 goes to port 1, and the counter is spent.
   * - 6
     - Port 1's cache is below full. Splice {1} issues the write link[0] = 1. Without the rule, the pop of cell 0
       runs in the same cycle and reads link[0], which no write has reached, so the free head is undefined. Cell
       0 goes to port 1 while the write is in flight, and cell 1 is lost from the list.
   * - expected
     - The pop waits in cycle 6. In cycle 7 it pops cell 0 and reads link[0] = 1 through the issued forward, and
       the list holds cell 1 alone.

At full size the same meeting occurs when the host has been stalled until the fresh counter is spent and the free
list is empty, and is then released with one-cell frames queued on two ports. The reader then delivers a frame a
cycle, so a splice is queued while the list holds the one cell of the previous splice, and a cache below full
asks for it.

First cell before its port's earlier append
-------------------------------------------

Trace excerpt (``build/model/pipeline_no_first_wait.trace``), after cycles 9 and 10::

   now.append_q[0].valid:true
   now.append_q[0].previous:1
   now.append_q[1].valid:true
   ...
   now.append_q[1].valid:false
   now.issued.address:2
   now.last_appended[0]:0
   now.last_appended[1]:4
   Assertion failed: reader follows an unwritten link entry

.. list-table::
   :header-rows: 1

   * - cycle
     - events
   * - 1 to 5
     - Fresh pointers 0 and 2 go to port 1, and 1 and 3 to port 0. Port 1 sends a one-cell frame in cell 0 in
       cycle 4, which retires in cycle 5. Fresh pointer 4 goes to port 1.
   * - 6 and 7
     - The reader delivers port 1's frame, and splice {0} issues onto the empty list in cycle 7. In cycle 7 both
       ports send the first cell of a two-cell frame: port 0 cell 1 (frame A), port 1 cell 2.
   * - 8
     - Both first cells retire, so last appended is 1 on port 0 and 2 on port 1. Both ports send their last
       cells (port 0 cell 3, port 1 cell 4). Cell 0 is popped to port 0, and the list is empty.
   * - 9
     - Both last cells retire in the same cycle, so both append entries are loaded: link[1] = 3 and link[2] = 4.
       Port 0 sends a one-cell frame B in cell 0.
   * - 10
     - The arbiter grants port 1, which issues link[2] = 4. Without the rule, port 0's cell 0 retires while
       link[1] = 3 is still queued, and last appended on port 0 becomes 0.
   * - 11
     - The host accepts. The reader starts frame A on port 0, sends cell 1, compares 1 with 0 and follows
       link[1], which has not been issued.
   * - expected
     - Cell 0 waits. In cycle 11 port 0's append issues, and the reader sends cell 1 and waits, because last
       appended is still 1. In cycle 12 last appended is 3, cell 0 retires and the reader follows link[1] = 3
       through the issued forward. Cell 3 goes out in cycle 13 as the last beat of A, and frame B follows.

At full size this is two ports receiving 128-byte frames at a fixed phase, so that their second cells retire in
the same cycle, with port 0's frame followed at once by a 64-byte frame and the host ready. The arbiter must
grant port 1 first, which takes one run for each arbiter phase or a run with the round-robin pointer forced.

The message model gives the same case on one port (``build/model/messages_no_first_wait.trace``). The port sends a
two-cell frame in cells a0 and a1 and then a one-cell frame in cell b0. The append link[a0] = a1 is queued, b0
retires before it issues, and the reader starts the first frame and follows link[a0] unwritten. No other port is
needed, because in the message model the append can wait any number of steps.

Chain follow without the taken forward
--------------------------------------

Trace excerpt (``build/model/pipeline_no_taken_forward.trace``), after cycles 6 and 7::

   now.issued.valid:true
   now.issued.data.next:1
   now.issued.address:0
   now.last_appended[1]:1
   ...
   now.taken.valid:true
   now.taken.address:0
   now.issued.valid:false
   Assertion failed: reader follows an unwritten link entry

.. list-table::
   :header-rows: 1

   * - cycle
     - events
   * - 1 to 4
     - Fresh pointers 0 and 1 go to port 1, and 2 and 3 to port 0. Port 1 sends the first cell of a two-cell
       frame in cell 0 in cycle 3, which retires in cycle 4, and sends its last cell 1 in cycle 4.
   * - 5
     - Cell 1 retires and queues the append link[0] = 1. Fresh pointer 4 goes to port 1.
   * - 6
     - The append issues, and last appended on port 1 becomes 1. The write sits in flops during cycle 7.
   * - 7
     - The host holds the reader off. The macros take link[0] = 1 at the edge that ends the cycle.
   * - 8
     - The host accepts. The reader starts the frame, sends cell 0, finds it differs from last appended and follows
       link[0]. The read address was registered at the edge at which the macros took the write, so the macro data
       is undefined. Without the taken forward the reader follows it.
   * - expected
     - The taken forward supplies link[0] = 1 with ``last`` set, and cell 1 goes out in cycle 9 as the last beat.

At full size this is one 128-byte frame with the host held until the append has issued, then released so that the
follow read falls on the edge at which the macros take the append. Sweeping the release over the cycles after the
frame's last cell retires covers the issued forward, the taken forward and the macro read in turn.

The reader queues up to two bank reads ahead of the host output's four registers, so holding the host alone does not
hold back the first cell. At full size, seven beats of other frames must fill the output and the request queue
before the 128-byte frame's descriptor is visible, and the host is then released over the cycles after the frame's
last cell retires. The bench's ``collide`` run does this, and it also reproduces the other two counterexamples; each
of the three stimuli fails with its rule removed from a copy of the RTL (the rxb_top testbench, section "Test plan").
