Kythira-SF plan
===============

Kythira-SF is the snoop filter of one home slice of a 64-core processor.
It tracks which of the chip's 32 two-core modules may hold each line of the slice's share of memory, so that the home agent snoops only those modules.
Each of eight banks holds 256 sets of WAYS ways (12 planned), and the top steers requests to the banks and merges their responses onto one east port.
What is seen at the ports and registers is specified in the Kythira-SF interface note.
This plan gives the structure behind it, the reasons for it and the sizes that follow from it.

Addresses and entries
---------------------

The line address, the bank and set indices, the predictor region and the entry word are defined in the interface note, sections Addresses and Entry format.
A bank receives LA[41:8] and stores the tag LA[41:16] with the state, the activity count, the presence vector and an even parity bit, which fill the 64-bit word of one ``fakeram_256x64`` exactly.
The bank never needs LA[7:5], because the bank number, the set and the tag determine the line.
The top rebuilds LA[15:8] and then LA[7:5] of a back-invalidated line at M1.

Both indices fold tag bits in.
With plain indices (set LA[15:8], bank LA[7:5] ^ LA[10:8] ^ LA[13:11]) two ordinary cases go wrong:

* 32 modules that each own a buffer aligned to 4 MB present lines with LA[15:0] equal at every offset, so the lines at one offset of all 32 buffers fall into one set of one bank.
  32 lines then compete for 12 ways, and every allocation back-invalidates a line in use.
* A stride of 1 MB or more keeps LA[13:0] fixed, so the whole stream goes to one bank, which serves it at half rate.

The folded set index also takes in LA[31:16], and the folded bank index every 3-bit group up to LA[41], so both cases spread.
The middle byte of the set index is bit-reversed so that equal values in the two tag bytes do not cancel.

A predictor region (LA[41:12], 256 KB) holds 128 of the slice's lines, exactly 16 in every bank.
Each predictor entry is therefore trained by several lines in each bank, and a wrong prediction for one line is corrected by its neighbours.

Operations
----------

Every bank operation reads a whole set and both predictor entries of its region in one read slot, and writes its ways (for an allocation, every way that has not failed) in one later write slot.
The exact rules for the new entry, the result codes and the counters are in the interface note, section Operations.
The outcomes are summarized here.

.. list-table::
   :header-rows: 1

   * - Operation
     - Set and predictor
     - Seen at the ports
   * - Lookup, clean hit
     - The way gets the new presence, state and count 7 - D. A hit on a way at count 7 trains the region up.
     - Result 0 with the state and presence before the lookup.
   * - Lookup, miss, a clean invalid way exists
     - The lowest clean invalid way is allocated. Every other clean valid way ages by one.
     - Result 1, or result 2 when the set holds a failed way.
   * - Lookup, miss, no clean invalid way
     - The victim is replaced and the victim pointer moves past it. Every other clean valid way ages by one.
     - Result 1 or 2, with the victim's line and presence as a back-invalidation in the same flit.
   * - Lookup, every way failed
     - Nothing is written.
     - Result 2.
   * - Notice, clean match, other modules remain
     - The module's presence bit is cleared.
     - No response. One notice credit is returned when the notice issues.
   * - Notice, clean match, last module
     - The way becomes invalid and the region trains (down below count 7, up at 7).
     - As above.
   * - Notice, no clean match
     - Nothing is written.
     - Counted as a notice miss.
   * - Entry read
     - Nothing is written.
     - ENTRY_LO, ENTRY_HI and ENTRY_STATUS.
   * - Parity injection
     - The selected ways of the next tag write get inverted parity and are failed from then on.
     - The failed ways are reported as present in every module.
   * - Reset sweep
     - Every way is written as zero, every predictor word as 0x22222222, and every victim pointer is cleared.
     - Credits are returned after it.

A failed way is never cleared by the register block.
The line that it tracked is unknown, so clearing it would report the modules that hold that line as absent.
It stays failed, and reported as present in every module, until the sweep of the next mesh reset rewrites it.

Predictor
---------

Each bank has two tables of 2,048 four-bit entries, T0 and T1, one ``fakeram7_256x32`` each.
Their index hashes, the entry layout and the reset value are given in the interface note, section Predictor.
The two hashes mix the region bits differently, so two regions that collide in one table rarely collide in the other, and the sum D = e0 + e1 (clamped to 1 to 7) is rarely wrong in both.

D is the predicted remaining life of a line of the region, counted in allocations to its set.
A line that is allocated or hit gets count 7 - D, and every allocation in the set ages the other clean valid ways by one, so a line reaches 7 (predicted dead) after D allocations without a touch.
D never goes below 1, so a line is never predicted dead at the moment it is touched.

Training is an up-down rule on both entries:

* A notice that invalidates a way below count 7 steps both entries down, because the line died before its prediction.
* A notice that invalidates a way at count 7, or a lookup that hits a way at count 7, steps both entries up, because the line outlived its prediction.

Every operation reads both entries in its read slot, so training costs no read.
The write waits in a single training register for the next write slot, and a training that finds the register full is dropped.
A training write can overwrite a later update of the same word.
We accept both losses because training is statistical and the predictor port then never stalls the pipeline.
The sweep writes 0x22222222, so every region starts at D = 4, the middle of the range.

Victim choice
-------------

A miss in a set without a clean invalid way replaces a clean valid way.
The victim is the first way at count 7 at or after the set's victim pointer, wrapping at WAYS.
With no way at 7 it is the first way of the highest count at or after the pointer.
The pointer then moves to the way after the victim.

Ways reach 7 roughly in the order in which they were last touched, so scanning from a pointer that follows the last victim takes dead lines oldest first.
A fixed tie-break to the lowest way does the opposite.
In a full set with D = 7 it cycles the victims through the low ways and evicts the newest dead lines there, while the high ways keep old dead lines for thousands of allocations.

The pointers take 4 bits for each of 256 sets, 1,024 flops a bank.
They are flops rather than a field of the entry because they change on every allocation and must be forwarded with the set image.
A clean invalid way is taken without moving the pointer.
A victim at count 7 is counted as a dead victim and any other victim as a live one, and the workload compares both counts with the reference model.

Order
-----

The order rules are those of the interface note, section Order.
The bank keeps them as follows:

* Lookups wait in a FIFO and notices in another, so each kind issues in arrival order.
* A lookup and a notice that reach the west edge in the same cycle reach their bank in the same cycle, because both take I0 and I1.
* B0 compares the oldest lookup with every queued notice and with a notice that arrives in the same cycle.
  While a notice of the same line is queued, the lookup waits and the notices issue ahead of it.
* Lookups and notices of different lines, and a notice that arrived after a lookup of its line, are ordered only by the issue priority of the bank pipeline.

The slice cannot keep one rule alone.
A module must send a request for a line only after its earlier notice for that line was accepted on the notice link.
The case that forces it is this:

#. Module 9 evicts line Y and sends notice N.
#. Module 9 misses on Y again and sends lookup L, which overtakes N in the router because the two links are separate.
#. L reaches the slice first and sets presence bit 9.
#. N arrives and clears bit 9.

Module 9 now holds Y without a presence bit, and a later read-exclusive of Y from another module does not snoop it.
The slice sees the same messages as in the legal order (L, then an eviction, then N), so it cannot detect the fault.

Partition ports
---------------

``sf_bank`` is hardened once and placed eight times (``u_bank0`` to ``u_bank7``).
It knows nothing of its bank number.
Every output is driven from a flop. An arriving lookup or notice reaches the macro address registers through the issue select in its own cycle, so the input budget leaves 60% of the period inside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mclk``
     - in
     - 1
     - mesh clock
   * - ``mrst_n``
     - in
     - 1
     - mesh reset, already synchronized by the top, active low, synchronous
   * - ``lk_valid``
     - in
     - 1
     - a lookup for this bank
   * - ``lk_line``
     - in
     - 34
     - LA[41:8]
   * - ``lk_module``
     - in
     - 5
     - requesting module
   * - ``lk_excl``
     - in
     - 1
     - read-exclusive
   * - ``lk_txn``
     - in
     - 16
     - transaction tag
   * - ``ev_valid``
     - in
     - 1
     - a notice for this bank
   * - ``ev_line``
     - in
     - 34
     - LA[41:8]
   * - ``ev_module``
     - in
     - 5
     - evicting module
   * - ``ev_issued``
     - out
     - 1
     - a notice issued in this cycle (one notice credit to return)
   * - ``rs_valid``
     - out
     - 1
     - a response in this cycle
   * - ``rs_txn``
     - out
     - 16
     - transaction tag
   * - ``rs_result``
     - out
     - 2
     - result, coded as in the response flit
   * - ``rs_state``
     - out
     - 2
     - state before the lookup
   * - ``rs_presence``
     - out
     - 32
     - presence before the lookup
   * - ``rs_binv_valid``
     - out
     - 1
     - back-invalidation valid
   * - ``rs_binv_tag``
     - out
     - 26
     - victim's tag, LA[41:16]
   * - ``rs_binv_set``
     - out
     - 8
     - victim's set index
   * - ``rs_binv_presence``
     - out
     - 32
     - victim's presence
   * - ``rs_credit``
     - in
     - 1
     - the top's response queue of this bank freed one entry
   * - ``mt_valid``
     - in
     - 1
     - one-cycle request for an entry read; the top holds one outstanding at most
   * - ``mt_set``
     - in
     - 8
     - set of the entry read
   * - ``mt_way``
     - in
     - 4
     - way of the entry read, below WAYS
   * - ``mt_hi``
     - in
     - 1
     - return word bits [63:32] instead of [31:0]
   * - ``mt_done``
     - out
     - 1
     - one-cycle end of the entry read
   * - ``mt_data``
     - out
     - 32
     - the selected half of the entry word, valid with ``mt_done``
   * - ``mt_failed``
     - out
     - 1
     - the entry failed parity, valid with ``mt_done``
   * - ``inj_arm``
     - in
     - 1
     - parity injection armed for this bank
   * - ``inj_mask``
     - in
     - 12
     - ways whose parity the next tag write inverts
   * - ``inj_taken``
     - out
     - 1
     - one-cycle pulse: the injection was applied
   * - ``evt``
     - out
     - 11
     - event pulses, bit i for counter i of the register map, in counter order
   * - ``ready``
     - out
     - 1
     - the sweep has finished
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode, opens the clock gates
   * - ``scan_in``
     - in
     - 12
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - chain outputs, tied low in the RTL and driven by the stitched chains

The bank holds a 16-entry lookup queue and a 16-entry notice queue, so that every credit of the slice can land on one bank.
It starts with 4 response credits, one for each entry of its response queue at the top, and issues a lookup only while it holds one. ``rs_credit`` returns them.

The injection is applied once per high period of ``inj_arm``, to the first tag write after it rises.
That is the first operation whose B2 insert writes at least one way.
The selected ways that it writes are marked failed in its write-buffer entry and in the B2 forward, and the drain inverts their parity bit.
Every later operation of the set then sees them failed, whether it reads the macros or the buffer, and never writes them.

An entry read returns the word that the next lookup of the set would see.
For a word taken from the write buffer the bank computes the parity bit of the selected way in B2, and inverts it for a way marked failed.

Bank pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - B0
     - Issue: a read slot for a lookup, a notice or an entry read, else a write slot that drains the write buffer. Set and predictor indices; macro address and controls registered at the macro pins.
   * - B1
     - Macro read. Parity, per-way tag compare, forwarding of the youngest write-buffer entry of the same set. Per-way results registered.
   * - B2
     - Hit or victim, the new set image and victim pointer, forwarding from the operation one cycle ahead in the same set, write-buffer insert at the end of the cycle.
   * - B3
     - Response and back-invalidation registered at the partition pins.

The macros are single-port, so a cycle is either a read slot, in which all WAYS tag macros and both predictor macros are read, or a write slot.
The macro timing model is typical only (218 ps from clock to read data), so the B1 budget rests on an estimate until a slow-corner model exists.

Forwarding
~~~~~~~~~~

An operation can read a set that an earlier operation has updated but not yet written to the macros.
Let d be the distance in issue cycles between two operations of one set.
Two forwards cover every d:

* d = 1. The later operation is in B1 while the earlier one is in B2, so neither the macros nor the write buffer hold the update yet.
  In B2 the later operation takes the earlier set image from the B2 forward.
* d of 2 or more. The earlier image was inserted into the write buffer at the end of its B2, which is no later than the cycle before the later operation's B1.
  The B1 search finds it. The youngest entry of the set is taken, because every image already contains the older updates of its set.
* An entry stays visible to the B1 search until its drain has written the macros.
  An operation that reads the macros after that write sees the update there.

The insert is at the end of B2 and not in B3, and parity is computed on the drain path to make room for it.
With the insert in B3 an operation at d = 2 would find the update in neither place.

An update changes the tag of one way at most, and the new tag is always the operation's own.
The tag match for the B2 forward is therefore computed in B1 from the two requests.
The forward carries the whole set image: tags, states, counts, presence, the failed marks and the victim pointer.

Write buffer
~~~~~~~~~~~~

The write buffer holds 4 whole-set images, each with a write mask of ways.
A read issues only while the buffer has a free entry for it and for every operation in B1 and B2, otherwise the slot drains the oldest entry.
The reservation is made for every read, including one that will write nothing (a notice miss or an entry read), which releases its entry in B2.
Without the reservation a notice that takes a slot ahead of a drain can push the inserts in flight past the size of the buffer.

With B1 and B2 both busy a read needs three free entries, so three is the least depth at which a bank alternates reads and drains at its full rate.
We use four, so that an idle bank can take four reads on consecutive cycles.
That burst matches the four response credits and the bound of four lookups.

Issue priority
~~~~~~~~~~~~~~

Every queued notice, and the entry read, counts the lookups that issue while it waits, up to four.
A read slot goes to the first of these that can use it:

#. The entry read, if its count has reached four.
#. The oldest notice, if its count has reached four.
#. The oldest lookup, if it holds a response credit and no queued notice of its line is ahead of it.
#. The entry read.
#. The oldest notice.

A slot that none of them can use drains the write buffer.
The top holds one entry read outstanding at most, so giving it precedence over notices cannot starve them, and it never waits behind a long notice queue.

Lookups come first because the home agent expects their answers at a fixed cycle.
Without a bound, a continuous stream of lookups to one bank would hold that bank's notices and entry reads for ever.
The waiting notices keep their notice credits, and the 16 credits are shared by all banks.
Once all of them sit in the starved bank no notice reaches any bank, and a waiting entry read holds the AHB-Lite bus in wait states.
With the bound no notice waits for more than four lookups, besides the notices ahead of it and the entry read, so under any lookup stream every bank keeps draining its notices.

Response credits
~~~~~~~~~~~~~~~~

A lookup takes one of its bank's 4 response credits when it issues in B0.
The credit comes back on ``rs_credit`` when the response leaves the bank's queue at M0.
Without contention the loop is six cycles:

* The lookup issues in B0 in cycle k.
* Its response passes M0 in cycle k+4 and frees its queue entry at the end of that cycle.
* ``rs_credit`` is high at the partition pin in cycle k+5.
* The credit can be used in B0 in cycle k+6.

At one operation every two cycles a bank needs three credits for a six-cycle loop, and the fourth covers the burst of four reads.
When the east port is held back the queue fills, the credits run out and lookups wait in their queue.

Notices never wait on the response path.
The home agent may withhold ``rsp_credit`` until outstanding back-invalidations have completed, and a module can need to send an eviction notice before it completes one.
If a lookup without a response credit blocked the pipeline, the notices behind it could not issue and ``rsp_credit`` would never return.
A lookup without a credit therefore waits in its queue, and notices, which make no response, issue past it.

Stalls and rate
~~~~~~~~~~~~~~~

The bank stalls only in these cases:

* The write-buffer reservation turns a read slot into a drain.
* A lookup waits for a queued notice of its line.
* A lookup waits for a response credit.
* Nothing issues while the reset sweep runs.

Every operation takes one read slot and one write slot, so a bank serves one operation every two cycles at most.
The slice's one lookup and one notice per clock, spread over eight banks by the hashed index, use half of that capacity.
A stream confined to one bank runs at half rate, held back by the credits and never lost.
That is the cost of single-port macros, and we accept it.

Cycle-level details
~~~~~~~~~~~~~~~~~~~

These follow from the RTL and are held by its testbench.

* An arriving lookup issues in its own cycle only when nothing else waits: both queues empty, no entry read pending, no notice arriving in the same cycle, a response credit and write-buffer room. Otherwise it is queued and issues two cycles after arrival at the earliest, because its same-line compare against the queued notices is registered.
* An entry read reserves a write-buffer entry like any read, although it writes nothing, and reads the predictor too.
* ``ev_issued`` is high in the cycle after the notice's issue slot.
* The sweep writes set s at edge s + 1, counted from the first edge with the synchronized reset released, and ``ready`` rises after the last write. ``lk_valid``, ``ev_valid`` and ``mt_valid`` are ignored while ``ready`` is low, and ``rs_credit`` is counted from the first cycle out of reset.
* An allocation writes every clean way, for the aging. A hit or a notice hit writes only its own way.
* A failed-set miss with the read-exclusive flag allocates with every presence bit set and the exclusive state, which is the state rule read literally.
* The parity-error event counts lookups and notices, not entry reads. The stall event counts cycles in which the lookup queue holds a lookup and none issues, including a lookup still waiting for its same-line compare.
* The parity injection is applied at the write-buffer insert of the first operation that writes at least one way after ``inj_arm`` rises. An operation that writes nothing does not use it up. ``inj_taken`` follows two cycles after that operation's B2.
* The write buffer drains its oldest entry, never in two consecutive cycles and never right after an insert into an empty buffer.
* A training write goes out in any write slot. A new training while one waits is dropped, unless the waiting one is written in that same cycle.

Top pipeline
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I0
     - request and notice flits registered at the west pins
   * - I1
     - bank hash; request and notice buses registered once for each half of the die, with a valid for each bank
   * - B0 to B3
     - in the partition
   * - M0
     - each half's four bank responses queued (4 entries a bank) and merged into one stream
   * - M1
     - the two streams merged, the back-invalidated line rebuilt, the east flit registered at the pins

Banks 0 to 3 form the south row and banks 4 to 7 the north row, each numbered west to east.
The west half holds banks 0, 1, 4 and 5, the east half banks 2, 3, 6 and 7.

The request bus and the notice bus are each one broadcast bus with a valid for each bank.
They are registered at I1 once for each half, so no I1 wire spans more than about half the die.
M0 merges the four response queues of its half round-robin into the half's stream register, and M1 merges the two streams the same way into the east flit register.
An east flit leaves only while the slice holds a response credit from ``rsp_credit``.
While it waits, M1 takes nothing, the stream registers hold, and responses wait in the bank queues at M0.
These registers are the east queue of the interface note.
The signal by which M1 takes a flit from the west stream spans half the die in one cycle.
If it misses timing, a queue of two entries for each half at M1, with a registered ready, replaces it without a change at the ports.
A response and its back-invalidation travel as one entry from B3 to the east pins, so a back-invalidation always leaves in the flit of the lookup that chose its victim.
Each bank's queue is a FIFO and the merges never reorder within a bank, so responses of one bank leave in issue order.

Latency
~~~~~~~

Every stage ends in a register, so a lookup without contention takes one cycle a stage.
Counted from the cycle c in which its request flit is on the west pins:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - c
     - I0
     - flit captured at the west pins
   * - c+1
     - I1
     - bank hash, request registered for its half
   * - c+2
     - B0
     - issue, macro address registered at the macro pins
   * - c+3
     - B1
     - macro read, parity, tag compare
   * - c+4
     - B2
     - hit or victim, new set image
   * - c+5
     - B3
     - response registered at the partition pins
   * - c+6
     - M0
     - merge within the half
   * - c+7
     - M1
     - merge of the halves, line rebuilt, east flit registered
   * - c+8
     -
     - ``rsp_valid`` and ``rsp_flit`` on the east pins

The latency is 8 cycles for every bank, against the specification's bound of 10.
The home agent expects the answer at a fixed cycle, so the interface note gives it as one number.
We keep the two spare cycles in reserve for the spine wires, in case placed timing or the late kit update needs them.
Using one changes the number in the interface note.

Top details
~~~~~~~~~~~

* Each half merges its four banks round-robin, and the east stage alternates between the halves when both have a response. A bank's response queue is bypassed when it is empty.
* ``req_credit`` and ``evn_credit`` start two edges after the last bank raises ``ready`` (the cycle after edge 260 with the RTL as built) and then run for 16 cycles. A flit is accepted from the cycle after the first credit; one in that cycle or earlier is ignored.
* A flit on the east pins in cycle k returns its request credit in cycle k + 2. An ``ev_issued`` in cycle j returns its notice credit in cycle j + 3, one a cycle when several banks issue together.
* ``rsp_credit`` counts when sampled high at edge 3 or later, and a credit sampled at edge s can release a flit in cycle s + 2.
* The fabric side has its own synchronizer for ``mrst_n``, so mesh registers answer ERROR by the third fclk edge after ``mrst_n`` falls. The mesh side starts no register access before the sweep ends, so a request still up across a short mesh reset cannot hang the handshake.
* An entry read is two bank reads, the low word and then the high word. The bank keeps the high word and the failed flag of the first read and returns them for the second, so ENTRY_LO, ENTRY_HI and ENTRY_STATUS always hold one entry, the one that the first read found, whatever the bank issues between the two. The way-number check is made in the data phase, without a handshake.
* Every INJECT write drops ``inj_arm`` for one cycle, so arming the same bank again is seen as a new rise.
* Each event counter is a 16-bit low half and a high half with a one-cycle carry, to shorten the adder. A read adds the pending carry, so the value read is exact. Events reach the counters two cycles after the bank's pulse.
* Queue entries, stream data and handshake data have no reset. The half-die request and notice buses are reset, so the banks never see an unknown valid.

Credits and queues
------------------

A request credit covers its lookup from the west pins until its flit leaves the east edge, so no more than 16 lookups are ever in the slice.
A notice credit covers its notice until it issues in its bank.
Every queue is covered by credits, by the write-buffer reservation or by a hold, so none can overflow:

.. list-table::
   :header-rows: 1

   * - Queue
     - Entries
     - Covered by
   * - lookup queue, each bank
     - 16
     - the slice's 16 request credits
   * - notice queue, each bank
     - 16
     - the slice's 16 notice credits
   * - write buffer, each bank
     - 4
     - the reservation at B0
   * - response queue, each bank, at M0
     - 4
     - the bank's 4 response credits
   * - stream registers at M0 and east flit register at M1
     - 1 each
     - a hold from M1, which leaves the responses in the response queues
   * - notice credits to return, at the west end
     - counts to 16
     - at most 16 notices between the west pins and their issue
   * - training register, each bank
     - 1
     - a training that finds it full is dropped

Request credits
~~~~~~~~~~~~~~~

The request credit loop without contention has three parts:

* 8 cycles from a flit on the west pins to its flit on the east pins.
* 2 cycles for the credit to travel from M1 at the east end to the ``req_credit`` flop at the west pins, through one register in the middle of the spine, so ``req_credit`` is high two cycles after the flit's ``rsp_valid``.
* The router's turnaround, from the cycle in which ``req_credit`` is high to the cycle in which a flit that uses the credit is on ``req_valid``.

The router's turnaround is not ours to measure.
We assume it is at most 4 cycles.
The loop is then at most 14 cycles, and one lookup per clock needs one credit for every cycle of the loop.
16 credits leave two cycles to spare, and still sustain one lookup per clock with a turnaround of up to 6 cycles when no lookup meets contention.
A notice ahead of a lookup in its bank adds two cycles to that lookup's loop.
With one notice a clock the credits sustain one lookup per clock with the assumed 4 cycles.

Notice credits
~~~~~~~~~~~~~~

A notice on the west pins in cycle c enters its bank's notice queue in c+2 and issues in c+3 without contention.
``ev_issued`` is high at the partition pin in c+4, and ``evn_credit`` in c+7, four cycles after the issue.
The credit passes one register near the bank's half, the count at the west end and the output flop.
With the same router assumption the loop is at most 11 cycles.
16 credits therefore sustain one notice per clock while notices wait in their banks no more than five cycles on average.
Several banks can issue notices in one cycle, and ``evn_credit`` returns one a cycle, so the west end counts the credits still to return.

After the sweep both credit counts go out one a cycle.
Equal counts of 16 also let every credit of each kind land on one bank, which sets the size of the lookup and notice queues.

Resets
------

``mrst_n`` and ``frst_n`` are asserted asynchronously and released through a two-flop synchronizer in their own domain.
Registers use synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Every valid bit of a queue or pipeline stage has a reset, so one edge in reset clears it.
The top carries the synchronized mesh reset to the partitions through one more register.

Sweep
~~~~~

The SRAMs hold random data at power-on and after a scan test, and about half of the words fail parity.
Nearly every set would then hold a failed way, and every miss would report all 32 modules.
After every release of the mesh reset each bank therefore runs a sweep of 256 write slots.
Slot s writes word s of every tag macro as zero (an invalid way with good parity) and word s of both predictor macros as 0x22222222.
The victim pointers clear with the reset.
Nothing else issues during the sweep, and the bank raises ``ready`` when it ends.
The top returns request and notice credits only once all eight banks are ready.

Edge 1 is the first mclk edge at which the synchronizer samples ``mrst_n`` high.
The top leaves reset after edge 2, so the ``rsp_credit`` flop counts from edge 3, and the partitions leave reset one edge later.
The sweep ends near edge 260, and the first credit goes out near edge 264 after ``ready`` has crossed the spine.
The interface note's bound of edge 272 leaves about eight cycles for registers that the layout may add.

``rsp_credit`` is counted independently of the sweep.
A home agent that grants its credits right after reset would otherwise lose them during the sweep, and the slice would never send a flit.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``mrst_n``
     - 4 mclk cycles (3.5 ns)
     - The mesh synchronizer gets at least two clean samples, even when an edge falls on the transition. The fabric side also synchronizes ``mrst_n`` to answer ERROR, and 3.5 ns exceeds one fclk period (2.5 ns) by about 1 ns, so it always samples the reset low.
   * - ``frst_n``
     - 4 fclk cycles (10 ns)
     - The fabric synchronizer gets at least two clean samples, as for ``mrst_n``. The request flop of the register handshake is then held low for at least 10 ns, far longer than the two mclk cycles (1.7 ns) that the mesh side needs to see it, so the mesh side always ends the old handshake.

What a reset of one domain alone does is specified in the interface note, section Clocks, resets and test.
In short:

* A mesh reset clears every mesh queue, pipeline, counter and credit count, and loses the traffic in flight.
  The fabric side keeps answering, with ERROR for mesh registers and 0 in STATUS[0].
* A fabric reset clears the AHB-Lite slave, SCRATCH and the fabric side of the handshake.
  Mesh traffic and mesh registers are untouched.

Two hazards of the crossing need care in the RTL:

* A ``ready`` level from before a mesh reset can still be in its synchronizer when the reset ends, and taking it would let an access reach a mesh domain that is still sweeping.
  The fabric side takes the mesh as ready only while both its synchronizer of ``mrst_n`` and its synchronizer of ``ready`` read high.
  The first releases four fclk edges after ``mrst_n`` rises, by which time a ``ready`` level from before the reset has left the second, and ``ready`` stays low until the sweep ends.
* After a fabric reset the first mesh access waits until the acknowledge reads low before it raises a new request.
  An access from before the reset can still be finishing on the mesh side.

A mesh reset must follow any scan test, because capture cycles can write the SRAMs and the pipeline state is lost.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty (setup, hold)
   * - mesh
     - ``mclk``
     - 0.8695 ns (1.15 GHz)
     - 26 ps, 8 ps
   * - fabric
     - ``fclk``
     - 2.5 ns (400 MHz), asynchronous to mclk
     - 75 ps, 8 ps
   * - scan shift
     - both clock ports
     - 10 ns (100 MHz)
     - 75 ps, 8 ps

The modes are ``func`` and ``shift``.
In ``shift`` both clock ports carry the 10 ns shift clock and every other port is budgeted against it.

.. list-table:: Port budgets in func
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``req_*``, ``evn_*`` (west)
     - 350 ps
     - 350 ps
   * - ``rsp_*`` (east)
     - 390 ps
     - 390 ps
   * - ``ahb_*`` (north, on fclk)
     - 1.25 ns
     - 1.25 ns
   * - resets and ``scan_*``
     - 25% of the period
     - 25% of the period

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs carry 5 fF.
``rsp_credit`` takes the east budget because the home agent sits at the same distance in both directions.
Every mesh link port is registered directly at its flop, with no logic before the input flop or after the output flop.
The AHB-Lite slave decodes ``HSEL``, ``HTRANS`` and ``HREADY`` into its ``HREADYOUT`` and ``HRESP`` flops within the input budget, so that an idle transfer gets its zero-wait OKAY, and drives every output from a flop.
At most 35% of the cells may be SLVT.

Clock gates are ICG cells behind a wrapper.
They gate idle pipeline stages, the write buffer, the queues, the counters and the registers, and ``scan_mode`` opens them all.

Every crossing between mclk and fclk is one of these:

* A level through a two-flop synchronizer (``mrst_n`` into fclk, ``ready``, and the request and acknowledge of the register handshake).
* A data bus that the handshake holds stable from before its request is raised until after the acknowledge is seen (address, write data, read data and the error flag).

Because the clocks are asynchronous, no crossing is timed as a synchronous path.
Every crossing gets a data-path-only maximum delay of one mesh period (869.5 ps) in both directions instead of a clock group, which would also remove the delay limit.
The bound of ``mrst_n`` into fclk is one fabric period.
The limit keeps each data bus settled before the synchronized request or acknowledge that qualifies it.

Scan
----

The design has full scan.
Each partition has 12 chains and the top 8, which gives 104 scan inputs and 104 scan outputs (``scan_in[12b+11:12b]`` for bank b, ``[103:96]`` for the top).
Every chain stays in one clock domain and holds at most about 1,000 flops.

We expect about 8,000 flops in a partition (1,024 victim-pointer flops, about 3,200 in the write buffer, about 1,500 in the two queues and the rest in the pipeline and at the macro pins), so 12 chains hold about 670 each.
The top's 8 chains are 7 on mclk and 1 on fclk, whose domain holds a few hundred flops.
These are estimates until the first synthesis.

``scan_mode`` opens the clock gates and bypasses the reset synchronizers, so the resets are controlled from their ports in test.
The SRAM chip enables are held off while ``scan_en`` is high, so shifting never writes the arrays.
``scan_en`` and ``scan_mode`` reach every partition as ordinary inputs and are buffered as trees at the top.

Floorplan and power
-------------------

Partition
~~~~~~~~~

A partition holds 12 ``fakeram_256x64`` (16.72 x 42 um) and 2 ``fakeram7_256x32`` (8.36 x 42 um)::

   12 x 16.72 x 42 + 2 x 8.36 x 42 = 8,427 + 702 = 9,129 um2 of macros.

Each macro has all its pins on one long edge.
The tag macros stand in four columns of three, the outer columns facing inward and the inner two back to back, with a logic channel between each outer column and its neighbour.
Each way's compare logic sits beside its macro, so only a few summary bits a way travel to the victim logic at the spine end.
The predictor macros stand at the spine end of the two channels, and the partition's pins are on the edge that faces the spine.

The cell area per instance is an estimate from the footprints in the kit's cell LEF, and the first synthesis replaces it.
A scan flop (``SDFHx1``) takes 0.365 um2, and the common gates and buffers from 0.044 um2 (``INVx1``) to 0.131 um2 (``XOR2xp5``).
We take the 8,000 flops of the Scan section (22% of the instances) at 0.365 um2 and the rest at an average of 0.085 um2::

   0.22 x 0.365 + 0.78 x 0.085 = 0.147, about 0.15 um2 an instance,
   37,000 x 0.15 = 5,550 um2 of standard cells.

Utilization is counted as the floorplan tool counts it, every instance including the macros over the core area.
At the specification's starting utilization of 63%::

   (9,129 + 5,550) / 0.63 = 23,300 um2, a square of 153 x 153 um.

The macro columns are 126 um tall and 67 um wide, which leaves a band of about 27 um at the spine end and about 42 um for each channel.
The standard cells then cover about 39% of the area outside the macros.

Top
~~~

The top places two rows of four partitions about a central spine that runs west to east.
The north row is mirrored so that every partition faces the spine.
The spine holds the top's logic in data-flow order: ingress at the west end, the steering and request buses along it, the counters and register block in the middle, the west merge in the middle and the east merge with M1 at the east end.
AHB-Lite enters on the north edge and runs down the middle channel, and the clocks and resets enter from the south the same way.
The scan ports of each column sit on the south edge below it and run north on M7, so no scan wire runs along the spine.
Each edge keeps its pins in bit order, on M4 and M6 at the west and east edges and on M7 at the north and south edges.
The pins are placed from a table of the released abstract and held FIRM (``flow/kythira_sf/release_pins.tsv``, written from release 1.1's top abstract), so every rebuild of the top keeps the abstract that the chip holds.

The partitions block M1 to M6, M7 runs north to south and M8 and M9 hold the grid, so every west-to-east wire of the top runs in the spine on M2, M4 or M6.
The worst cut lies between the third and fourth columns, where the west half's merged stream and the responses of the third column travel east to the east merge.

.. list-table:: Wires across the cut between columns 3 and 4
   :header-rows: 1

   * - Signals
     - Direction
     - Wires
   * - west half's merged stream (response and 2 bank bits)
     - east
     - 122
   * - responses of banks 2 and 6
     - east
     - 240
   * - lookup bus with the valids of banks 3 and 7
     - east
     - 58
   * - notice bus with the valids of banks 3 and 7
     - east
     - 41
   * - entry read and injection requests
     - east
     - 29
   * - synchronized mesh reset
     - east
     - 1
   * - events, notices issued, injection taken and ready of banks 3 and 7
     - west
     - 28
   * - entry read returns of banks 3 and 7
     - west
     - 68
   * - ``rs_credit`` of banks 2 and 6, and the request credit from M1
     - west
     - 3
   * - total
     -
     - 590

A few clock-tree wires come on top.
The horizontal routing pitches of the kit's technology LEF are 0.036 um on M2, 0.048 um on M4 and 0.064 um on M6.
M2 is left to the spine's own cells, whose rails and pins use it.
We keep power straps off M4 and M6 in the spine, and reserve 10% of their tracks for the via stacks of the grid:

.. list-table::
   :header-rows: 1

   * - Spine height
     - M4 and M6 tracks
     - Usable after vias
     - Use by 590 wires
   * - 20 um
     - 416 + 312 = 728
     - 655
     - 90%
   * - 25 um
     - 520 + 390 = 910
     - 819
     - 72%
   * - 30 um
     - 625 + 468 = 1,093
     - 984
     - 60%

We allow at most 70% for long buses, so the spine is 30 um tall.
The channels between partitions are 12 um, the specification's limit, and only carry north-south wires, which use M3, M5 and M7.
With about 11 um at the west and east ends for the link pins and their flops, and 4.5 um at the north and south edges::

   width  = 4 x 153 + 3 x 12 + 2 x 11 = 670 um
   height = 2 x 153 + 30 + 2 x 4.5 = 345 um

The die is about 670 x 345 um, 1.94 to 1, near the 2:1 that the specification asks for.
It follows the partition size, so it moves with the first synthesis.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

A partition's grid is M1 and M2 rails with M5 and M6 straps, which are its power pins.
The top's grid is M8 and M9 over the whole die, dropping through M7 onto the partitions' M6 straps and onto the spine's own straps on M5 and M7.

The static drop limit of 3% a rail is shared as 1% to a partition (6.3 mV at 0.63 V) and 2% to the top (12.6 mV), because the drops of the two levels add.
The top takes the larger share because its grid carries the current of all eight partitions across up to half the die, while a partition's grid carries only its own over 153 um.
For analysis each ``fakeram_256x64`` draws 2.0 mW and each ``fakeram7_256x32`` 1.0 mW, enabled every cycle.
That is 26 mW of macros a partition, about 41 mA at 0.63 V, and 208 mW over the eight.
The standard cells' power comes from the activity of the workload run.

ECO headroom
~~~~~~~~~~~~

The late kit update is closed on the frozen database with fixed outlines, pins and macros, and may change at most 10% of the instances at any level.
The floorplan leaves room for that:

* In a partition the standard cells cover about 39% of the area outside the macros at the start.
  The L, R and SL cells of one function have the same footprint in this kit, so replacing a banned SLVT cell by its LVT twin costs no area.
  Even if all 3,700 cells that the ECO may change in a partition doubled in area, the cells would grow by about 550 um2, 4% of that area.
* At the top the estimated 4,500 um2 of cells (30,000 x 0.15 um2) sit in about 43,900 um2 outside the partitions.
* The spine's long wires use 60% of the usable M4 and M6 tracks, which leaves room for the detours of an ECO.
  The higher wire capacitance of the update costs timing, not tracks.

Speed grade at 1.25 GHz
-----------------------

The chip's faster part runs the mesh clock at 1.25 GHz, with ``mclk`` at 0.8 ns instead of 0.8695 ns.
We build it as two more levels, ``sf_bank_fast`` (placed eight times) and ``kythira_sf_fast``, from the frozen RTL on the updated kit from synthesis on, so the grade has no ECO.
Release 1.1 stays as it is, and its four configurations must keep rebuilding and passing.

These stay as released:

* The RTL, the 8-cycle latency, one lookup and one notice a clock, 12 ways and 112 macros.
* ``fclk`` at 400 MHz, scan shift at 100 MHz, the mesh clock's 26 ps setup and 8 ps hold uncertainty, and the top's port budgets in ns.
* The top's outline, 625.0 x 342.4 um, and every top pin at the position, layer and size of release 1.1's abstract, held FIRM, so that the chip's floorplan takes either part.
* The places of the eight partitions and their 152.82 um square outline. Inside it the macros, rows and pins are free, because the top's pins no longer follow the partition pins.
* Routing to M6 in a partition and to M7 at the top, the grid on M8 and M9, 63% starting utilization in the partition and 2.70 um channels.
* The updated kit as ``make kit-update`` writes it, with no banned cell and the raised wire capacitance in synthesis, placement and extraction.

What changes is the period, 69.5 ps shorter, and what follows from it below: the budgets, the Vt mix, the repair's aim, the split of the IR drop and a repeater on each reset input.

Budgets at 0.8 ns
~~~~~~~~~~~~~~~~~

The SRAM model is typical only and takes the 10% late derate at the slow corner, so a tag macro's 218 ps clock-to-output becomes 240 ps, and we count its 50 ps setup as 55 ps.
These fixed delays do not shrink with the period, so the paths out of and into the macros lose the most in proportion.
Flop clock-to-output and setup come off every row as well.

.. list-table:: Setup budgets in ps, slow corner
   :header-rows: 1

   * - Path
     - Budget
     - 0.8695 ns
     - 0.8 ns
   * - any mesh path
     - period less 26 ps uncertainty
     - 843.5
     - 774.0
   * - B1, macro read data through parity, tag compare and the write-buffer forward to the per-way result registers
     - any mesh path less 240 ps
     - 603.5
     - 534.0
   * - B0, a bank flop through the issue select to the macros' address, controls and write data
     - any mesh path less 55 ps
     - 788.5
     - 719.0
   * - B0, an arriving lookup from the partition pin to the macros' address
     - 60% of the period less 26 and 55 ps
     - 440.7
     - 399.0

The victim choice is in B2, from the registered per-way results, so it does not share a cycle with the macros.

The same-set forward at d = 1 is a loop that no register can break.
The set image that B2 registers for one operation feeds B2 of the next operation of the set in the following cycle, back across the B2 register.
It has one cycle, 774 ps less the image register's clock-to-output and setup, for the forward select, the hit or victim choice over 12 ways and the new set image and victim pointer.
Its tag match is made in B1 from the two requests, so only the select lies on the loop.

At the top, M1 takes the west half's stream register into the east flit register in one cycle, across the full width of the spine.
In the frozen top the worst such path ran 385 um and read +11.0 ps at sign-off, which would be about -58.5 ps at 0.8 ns (``runs/extraction_correlation.rst``).
The two-entry queue at M1 that the Top pipeline section keeps in reserve is an RTL change, so the grade must close this path in the layout.

The partition's port budgets are set in percent of the period (``constraints/sf_bank_fast.sdc``), so both sides of a partition pin lose in proportion.
The top's budgets are in ns, so the whole 69.5 ps comes off the inside.
The 26 ps setup uncertainty comes off every inside share below (75 ps on ``fclk``).

.. list-table:: Port budgets in ps, outside and inside the level
   :header-rows: 1

   * - Ports
     - Outside
     - 0.8695 ns, outside and inside
     - 0.8 ns, outside and inside
   * - partition inputs from the top (requests, notices, credits, register-block controls, ``mrst_n``)
     - 40%
     - 347.8, 521.7
     - 320.0, 480.0
   * - partition outputs
     - 55%
     - 478.2, 391.3
     - 440.0, 360.0
   * - partition scan ports
     - 25%
     - 217.4, 652.1
     - 200.0, 600.0
   * - top ``req_*``, ``evn_*`` (west)
     - 350 ps
     - 350, 519.5
     - 350, 450.0
   * - top ``rsp_*`` (east)
     - 390 ps
     - 390, 479.5
     - 390, 410.0

The top's share before a partition input, for its I1 flop, up to 180 um of spine wire and the fan-out to four partitions, falls from 347.8 to 320.0 ps.
The mesh link ports of the top are registered at their flops, so their inside shares hold only the pin's wire, buffer and flop.
The AHB-Lite ports keep 1.25 ns of the 2.5 ns ``fclk`` period on each side, as before.

Starting point and closure
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's ECO pair on the updated kit, in the release 1.1 run of commit 370168d (``runs/signoff_full.rst``), gives the starting point.
If the worst paths keep their delays, each loses the whole 69.5 ps:

.. list-table:: Setup slack in ps, func at SS
   :header-rows: 1

   * - Level
     - Release 1.1 at 0.8695 ns
     - Estimate at 0.8 ns, before any change
   * - partition
     - +25.7
     - about -44
   * - top
     - +34.4
     - about -35
   * - flat
     - +10.4
     - about -59

A path from a partition input loses only its inside share, 41.7 ps.
Flat timing starts furthest behind, and its target is a slack of at least zero at 0.8 ns, besides sign-off's slack at each fast level.
We close the gap mainly with the Vt mix:

* SLVT may go up to the 35% cap, on the critical cones only. Release 1.1 used 5 to 7%.
* The banned SLVT cells (the minimum-drive inverters and the four-input AOI and OAI) stay out, as the updated kit makes them unusable.
* LVT is unrestricted.

In the event the SLVT cap was not needed: synthesis against the 0.8 ns constraints and the stage repairs closed every class at the first run, with SLVT at 5.9% of the partition's cells and 9.6% of the top's (``runs/fast.rst``).

The routed repair of both fast levels aims above zero: at 20 ps in the partition, whose paths out end in the top's merge within the cycle, and at 40 ps at the top, as the released ECO does.
The frozen flows repair to 0 ps, and sign-off's extraction read spine paths up to 27 ps worse than the repair's own, because it puts a straight run's coupling at its far end (``runs/extraction_correlation.rst``).

Flat timing of the fast pair (``make flat-timing-fast``) reads its own constraints at 0.8 ns (``constraints/kythira_sf_fast.sdc``), never the released ones, which fix the period at 869.5 ps.

IR drop
~~~~~~~

The library power of the logic and of the macros rises with the clock, while the macros' analysis figures (2.0 mW per ``fakeram_256x64`` and 1.0 mW per ``fakeram7_256x32``) stay.
Scaled from release 1.1's 0.56% and 1.97% (VDD, updated kit), the drops are estimated at about 0.59% at a partition and 2.09% at the top, which comes close to its 2% share.
The 3% a rail is therefore split 0.8% to a partition and 2.2% to the top, as the fast limits give it.

Reset inputs
~~~~~~~~~~~~

The router's estimate of a glitch on ``mrst_n`` and ``frst_n`` follows the unbuffered run from the south pins, and only a repeater partway up cleared it (``runs/crosstalk.rst``).
Release 1.1 could not hold one, because rows outside the spine move the frozen core.
The fast top's floorplan is new, so sign-off's core, which is the extent of the rows, includes the repeaters' rows from the start.

* A row piece stands halfway up the channel between ``u_bank1`` and ``u_bank2``. Between the partitions' 1.08 um halos the 2.70 um channel keeps 9 sites, room for one BUFx4 and one tap, so each reset gets a row of 9 sites.
* ``mrst_n`` and ``frst_n`` each get one BUFx4 repeater. The taps are placed explicitly, the rails are joined to the grid, and the flow keeps the piece although it removes row pieces under 14 um elsewhere.

The floorplan with the piece goes through sign-off's early check, and the placed top through its placement and grid checks, before other layout work on the top, since channel rows in release 1.1's trial left the placement check without a verdict.
If that repeats, the grade keeps release 1.1's routing of the resets apart from ``fclk`` and the request for a strong chip driver in the integration notes (section Resets).
The measured positions of the rows, cells and supply connections will be in the run record of the grade (``runs/fast.rst``).

Testbench
~~~~~~~~~

The testbench is unchanged and locked with the release, and its mclk period defaults to 0.8695 ns.
The fast design files give ``mclk`` as 0.8 ns, so sign-off passes the testbench that period, and its bench logs of the fast levels read ``mclk 0.8000 ns``.
The project's own scan shift runs of the fast levels pass ``+period_ns=0.8`` as well, but the scan bench shifts at 100 MHz and does not read it.
The four-state reset bench runs the RTL with clocks of its own and reads no period either, so its one run serves both grades, as it serves the ECO.

Six-way derivative
------------------

The chip's cost-down part halves each module's L2 to 1 MB.
We build its snoop filter as two more levels, ``sf_bank_w6`` (placed eight times) and ``kythira_sf_w6``, from the frozen RTL with the number of ways set to 6 by a define.
They are built on the updated kit from synthesis on, at 1.15 GHz, and form a new tape-out with its own outline, pins and abstract, so the derivative has no ECO.
Releases 1.1 and 2.0 stay as they are, and their six configurations must keep rebuilding byte for byte and passing.

Coverage
~~~~~~~~

With 32 modules of 1 MB and 64-byte lines, the chip holds 524,288 lines in its L2s, and each of the 32 slices tracks 16,384 of them.
A bank holds 256 sets of WAYS entries, so a slice holds 2,048 entries a way::

   8 banks x 256 sets x 6 ways = 12,288 entries,
   12,288 / 16,384 = 0.75 of the tracked lines.

This is the coverage of the main part (24,576 entries for 32,768 lines at 12 ways), and 6 lies within the specification's range of 4 to 12.
Throughput and latency do not depend on the ways.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These stay as released: the interfaces, their edges and budgets, the clocks and modes with their uncertainties, the 8-cycle latency, one lookup and one notice a clock, same-set forwarding, full scan with 12 chains a partition and 8 at the top, clock gating, the entry word, the predictor with its two ``fakeram7_256x32`` macros a bank, the pipeline and every target of the specification that does not follow the size.
The constraints are the released ones (``constraints/sf_bank.sdc``, ``constraints/kythira_sf.sdc``).

What changes follows from the ways:

* Each bank has 6 ``fakeram_256x64`` tag macros and 2 predictor macros, 64 macros in the slice. The read data that converges on the compare and victim choice halves to 384 bits.
* CONFIG reads 6 in its WAYS field. INJECT's way mask and ENTRY_CMD's way field keep their widths, mask bits of absent ways select nothing, and a way number of 6 or more gets the ERROR response.
* The victim pointer counts modulo 6 and the write buffer's way mask has 6 bits.
* Both levels carry spare cells, below.

Sizes at the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

About 55% of the 12-way partition's 37,235 placed cells scale with the ways, so we expected about 27,000 placed cells a partition and an unchanged top.
The first synthesis at six ways, on the updated kit, counted:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Placed standard cells
     - 12 ways, synthesized
   * - ``sf_bank_w6``
     - 21,682 (3,283 um2)
     - 5,899
     - 25,980 and 224 spares
     - 30,903 (4,631 um2)
   * - ``kythira_sf_w6``
     - 12,068
     - 5,378
     - 17,833 and 152 spares
     - 12,321

The placed counts include taps and come from the placement stage of commit 995f6dd, which introduced the derivative's levels.
The slice holds about 227,600 placed standard cells (spares included) and 64 SRAM macros, against the estimate of 233,000.
Both levels lie within their locked cell ceilings (54,000 and 60,000).

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The macros take 4,915 um2::

   6 x 16.72 x 42 + 2 x 8.36 x 42 = 4,213 + 702 = 4,915 um2.

The first floorplan counted 3,887 um2 of standard cells after the scan swap, taps included, so at 63%::

   (4,915 + 3,887) / 0.63 = 13,972 um2.

The outline is 126.36 x 110.70 um (2,340 sites by 410 rows), 13,988 um2, at 62.9% at the floorplan stage.
It is wider than tall because the top's aspect follows the partition's, below.
The tag macros stand in three columns of two along the south edge, away from the spine, so they are at most two high (85 um with the 1 um gap).
The west column faces east and the east column west, and the middle column turns its lower macro west and its upper macro east, so each of the two logic channels (38.1 um) sees three pin edges and holds the compare logic of its three ways.
The predictor macros stand at the spine end of the two channels, with their pins towards the middle, and the victim logic and the port flops take the band at the spine end.
The partition's pins are on the north edge, which faces the spine, in the released order (``flow/sf_bank_w6/floorplan.tcl``).

Top floorplan
~~~~~~~~~~~~~

The top keeps the released arrangement: two rows of four partitions about a 32.4 um spine, the north row mirrored.
For a partition s um wide and h um tall, with channels c um wide, the die is about (4s + 3c + 5.6) by (2h + 36.8) um.
The partition columns stand on the 1.728 um placement grid, with a column step of the partition width plus at most 4.32 um, rounded down to the grid.
With s = 126.36 um the step is 129.60 um, so every channel is 3.24 um, between the 2.70 um that the reset repeaters' rows need inside the halos and the specification's 12 um.
The die is 520.776 x 258.120 um, 2.02:1, 134,423 um2 against the locked goal of 158,000 um2.
The west-to-east merge is about 104 um shorter than the released one.

The spine's wire count does not depend on the ways, so its height stays 32.4 um.
The pins keep the released edges and order: requests and notices west, the response east, AHB-Lite north, clocks, resets and the top's chains south in the middle, and each partition column's chains south below it.
The derivative has its own abstract, which the integration notes give, and its pins are placed from the table of release 3.0's six-way abstract (``flow/kythira_sf_w6/release_pins.tsv``).

Reset repeaters and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan holds the 1.25 GHz part's reset repeaters from the start: a row piece halfway up the channel between ``u_bank1`` and ``u_bank2``, with a tap and a BUFx4 repeater on each of ``mrst_n`` and ``frst_n`` (``flow/kythira_sf_fast/pdn.tcl``).
In this channel no spine M5 strap crosses the piece, so both rails get new M5 straps, which must stand 0.18 um apart.
The piece therefore grows from 9 to 10 sites, x = 260.496 to 261.036 um at y = 57.24 um, with VDD at x = 260.604 um and VSS at x = 260.940 um.
Sign-off's early check passed on this floorplan.
Its placement check on the placed top gave no verdict while the port flops' fences stood, as on the 1.25 GHz top, so the fences are dropped after placement there too (``runs/w6.rst``).

Spare cells serve later metal-only changes, about 1% of each level's cells.
A group holds an inverter, a buffer, NAND2, NOR2, AOI22 and OAI22 (LVT, x2 or x1), a scan flop (``SDFHx1``, RVT) and a tie-low cell that drives every input of the group, the flop's clock, data, scan input and scan enable included.
The groups stand on a regular grid over the free rows, placed after the scan chains are stitched and the ports buffered, so that neither the stitcher nor the clean-up of unloaded drivers takes them (``flow/lib/spares.tcl``).
Every spare carries the prefix ``spare_``.
The combinational spares and the tie nets are dont_touch so that the repairs leave them alone, and the spare flops are not, since a dont_touch flop stops the clock tree builder.
The floorplan and scan checks count spares apart from the logic, and ``scripts/check_spares.tcl`` fails on a spare whose input is not tied, whose output is loaded, or whose flop is dont_touch.
The partition holds 28 groups (224 cells) and the top 19 groups (152 cells), all in the spine.

Timing and repair
~~~~~~~~~~~~~~~~~

The period and uncertainties are the released ones.
The routed repair aims at 20 ps in the partition and 40 ps at the top, as the 1.25 GHz grade's does, since sign-off's extraction read spine paths up to 27 ps slower than the repair's own, and paths out of a partition end in the top's merge in the same cycle.
The first routed pair met every class: sign-off read +32.9 ps in the partition and +60.4 ps at the top, and flat timing +46.1 ps, with hold at +14.5 ps and +14.8 ps flat.
The paths by class and the figures of each run are in ``runs/w6.rst``.

Testbench
~~~~~~~~~

The testbench takes WAYS from the package, so every way number, line index and injection mask follows it, and one bench serves both parts.
Where a case needs lines predicted dead, it fills the set and, below six ways, evicts and refills the newest line until the older ones have aged to count 7.
The design files of the derivative pass ``SF_WAYS=6`` to the RTL and the bench.
The revision also added directed tests for every predictor address bit, a forwarded count of zero in every way, and a failed way looked up again in the next cycle, which catch the two mutants that survived at the 1.25 GHz top (``runs/w6.rst``, section Survivors of the 1.25 GHz top).

Revision A1
-----------

The 1 MB part's performance firmware derives rates from several event counters, which the fabric reads one at a time while they keep counting.
Revision A1 adds CTRL[1] FREEZE and reads 1 in CONFIG[27:24] (REVISION), as the interface note specifies in its section Revision A1: counter freeze.
The level is ``kythira_sf_w6_a1``, the top alone over the six-way partitions, laid out by the six-way top's own stages from A1's netlist.
Its outline, pins and partition places are A0's, so it is a drop-in for the six-way top, and the entry-read mend of the partitions makes every mask of the part new, A0's and A1's alike.

Function
~~~~~~~~

FREEZE is a mesh-domain register loaded by a CTRL write, as the counter clear is.
While it is 1, each counter's clock-gate enable is held low unless a clear or a mesh reset is under way, so events at the counters' input stage are lost and the pending carry waits.
A read adds the pending carry as before, so every read returns one value while frozen.
The enables are gated rather than the events held at the input stage, because the input stage's 44 registers take their reset through nets shared with the credit logic and the mesh registers, where each enable takes one gate.
The RTL change is a patch in ``eco/a1`` that make applies to copies of ``rtl/`` and ``tb/``, and the other configurations never see it.

Layout
~~~~~~

A1 is synthesized as the six-way top is, from the patched copies, and laid out by the six-way top's floorplan, placement, clock tree, routing and fill scripts, with its pins from the same table of release 3.0's six-way abstract.
Its abstract is written as A0's and compared with it line for line (``make lef-a1``), and its partitions stand where A0's do (``make macros-a1``).
The top keeps its own 152 spare cells for later metal-only changes.
Release 3.1 built A1 instead as a metal-only change of release 3.0's routed top, from 32 of its spare gates and one spare flop (``runs/a1.rst``).
Those stages read the cells of that one layout, so they stay outside the build in ``flow/a1_metal.mk`` with their scripts in ``flow/kythira_sf_w6_a1/``, and run at commit 5989f77.

Power recovery of the 1.15 GHz part
------------------------------------

The 1.15 GHz part's next stepping takes power down by a fifth at the same clock, with the same function and abstract, so that the chip swaps the block without a floorplan change.
We build it as ``sf_bank_lp`` (eight instances) and ``kythira_sf_lp``, fresh on the updated kit through the derived-pair make function, with the define ``SF_LP``.
The goals are 63.6 mW a partition and 513.5 mW at the top on sign-off's workload at 0.8695 ns, 0.80 of release 1.1's 79.56 and 641.9 mW.
The top's figure is eight partitions at their own run's figure plus the top's own logic (5.5 mW in release 1.1), so the top reads the lp partition's run and is signed off after it.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.1's ECO partition spends 71.46 mW of its 79.56 mW in the macros (its sign-off record in ``runs/signoff.csv``).
Of that, 26 mW are the specification's analysis figures (2.0 mW for each tag macro and 1.0 mW for each predictor macro), and the rest is the models' own power.
The models charge 1.345 pJ on each edge of ``clk`` whatever ``ce_in`` does, and the wrappers clock every macro from the free-running ``mclk``, which is about 3.1 mW a macro at 1.15 GHz.
A bank sees about a quarter of the slice's traffic as operations, each a read slot and a write slot, so a macro's chip enable is high in well under half the cycles.
The standard cells, clock tree included, take the remaining 8.1 mW, so the clock tree, sizing and Vt together cannot reach a cut of 16 mW.
These are estimates from the models and the released record; the baseline build measures them (``runs/lp.rst``).

Levers
~~~~~~

- Macro clock gates. Each tag and predictor macro's clock passes a clock gate inside its wrapper, enabled by the macro's chip enable and opened by ``scan_mode``. The model holds its read data while ``ce_in`` is low, so an idle cycle without an edge reads the same. The enable is the B0 chip enable that already reaches ``ce_in``, so that path gains a setup check at the gate, against the ungated clock, which arrives a clock-gate delay before the macro's.
- Clock tree, sizing, further RTL gating and Vt follow only where the baseline's breakdown shows power that they can reach, largest share first.

The floors that recovery may spend slack down to are +20 ps setup at SS in the partition, +30 ps at the top and +10 ps flat, and +10 ps hold at FF in both modes.
Hold from the pin registers into the macros is checked at FF in both modes, and the read data into the tag compare, the hardest path, is recorded before and after the gates.
The outline, pins and partition places are release 1.1's, held by the 1.25 GHz top's floorplan scripts, with its channel rows and reset repeaters.
The saving rests on models that charge idle edges; a real memory states its idle-edge energy apart, so the figure is an estimate.

Measured sizes
--------------

The first synthesis of each level counted 30,748 cells at the partition (7,891 flops) and 11,833 at the top (5,378 registers).
After placement the partition holds 37,235 standard cells and the top 17,544, so the slice has about 315,000 placed instances against the planned 330,000.
WAYS is already at the top of its range and gives the partition its planned size, so we keep 12.
The top comes out smaller than its estimate because its queues are shallow and its counters and register block are small, and we add no logic to reach a size.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Planned or estimated
     - Measured
   * - WAYS chosen
     - 12
     - 12
   * - instances, one partition
     - 37,000
     - 37,235 placed, 40,988 routed (clock tree and hold buffers)
   * - instances, top
     - 30,000
     - 17,544 placed
   * - flops, one partition
     - about 8,000
     - 7,905
   * - cell area per instance
     - 0.15 um2
     - 0.154 um2 (5,745 um2 over 37,235 cells, placed)
   * - partition outline
     - 153 x 153 um
     - 152.82 x 152.82 um
   * - die
     - 670 x 345 um
     - 625.0 x 342.4 um, spine 32.4 um, channels 2.70 um
   * - wires across the worst spine cut
     - 590
     - 847 (the entry-read buses and event bits join the request and response buses)

The partition figures come from the placement and routing of commit 390f930 and the top's from the placement of commit 6c2aa6c.

RTL freeze
----------

The RTL is frozen at commit be270ed.
Its last two changes built the reset synchronizers' scan bypass from kit cells, so that timing sees it closed in the functional mode, and rewrote the predictor's training write with constant selects, which leaves the netlist unchanged.
Both levels are routed to GDS from that RTL, and each has had a whole sign-off run (``runs/signoff_full.rst``).
From here on an RTL change needs a reason from a report, a review or a failing test, and is recorded with it.

One change to the frozen RTL followed for the six-way derivative.
The package takes WAYS from the define ``SF_WAYS``, and 12 when it is absent, so that one RTL builds both parts.
The reason is the derivative's size, which the architects set at six ways for the 1 MB part, and the specification's WAYS parameter could otherwise be changed only by editing the package.
The released levels build without the define, and their DEF files rebuilt byte for byte from the changed package (commit e4472c3).

Revision A1 (the counter freeze of the six-way part) leaves the RTL and testbench as they are: its change request is the firmware's need for one instant's counts, and its RTL and bench live as patches in ``eco/a1``.

A second change to the frozen RTL is the define ``SF_LP`` of the power recovery.
Its reason is the power report of release 1.1's ECO partition, whose sign-off run puts 71.46 mW of 79.56 mW in the macros, most of it clock edges of idle macros.
It touches ``sf_tag_ram.sv`` and ``sf_pred_ram.sv``, which gain a clock gate and a ``scan_mode`` input, and ``sf_bank_way.sv`` and ``sf_bank_predictor.sv``, which connect that input; none of them is in A1's patch.
Without the define the released partition synthesizes to the same netlist, byte for byte (commit 678e47b).

A third change mends the entry read. Its reason is a failing test: an ENTRY_CMD read raced by a notice or lookup of the same set returned ENTRY_LO from one entry and ENTRY_HI and ENTRY_STATUS from another.
It touches ``sf_bank_response.sv`` alone, which keeps the high word and failed flag of the first of the two bank reads (section Top details).
Every partition level changes, so every level of every part is laid out again from it (``runs/entry_read.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
     - Placed cells
   * - ``sf_bank``
     - 152.82 x 152.82 um
     - 23,354 um2 (9,129 um2 of macros, 66.2% utilization routed)
     - 40,063 standard cells and 14 macros
   * - ``kythira_sf``
     - 625.00 x 342.36 um, spine 32.4 um, channels 2.70 um
     - 213,974 um2 (eight partitions, 18,769 um2 of spine core)
     - 27,104 standard cells and 8 partitions

The slice therefore holds about 347,600 placed standard cells and 112 SRAM macros.
The areas come from the sign-off runs of commits 6d82d64 (partition) and 5b47bba (top), and the cell counts from the layouts of be270ed, whose partition netlist is the same as that of 6d82d64.
