Kythira-SF interface
====================

Kythira-SF answers one snoop-filter lookup and takes one eviction notice per mesh clock.
A lookup arrives as a request flit on the west edge and its answer leaves as a response flit on the east edge, eight cycles later when nothing contends.
Registers are reached over AHB-Lite on the north edge, in the fabric clock domain.
This note gives everything that is visible at the ports and registers of ``kythira_sf``, and the ports of the ``sf_bank`` partition that the top instantiates eight times.

Addresses
---------

A line address LA is PA[47:6], 42 bits.
The chip interleaves lines over its 32 slices by LA[4:0], so the slice ignores those bits and never returns them.

.. list-table::
   :header-rows: 1

   * - Field
     - Definition
   * - tag
     - LA[41:16], 26 bits, stored in the entry
   * - bank
     - XOR of the twelve 3-bit groups LA[7:5], LA[10:8], ..., LA[40:38], and of LA[41] in bit 0
   * - set
     - LA[15:8] ^ reverse(LA[23:16]) ^ LA[31:24], where reverse swaps bit i with bit 7-i
   * - region
     - LA[41:12], 30 bits, for the predictor

Both indices fold tag bits in, so that buffers aligned to large powers of two spread over sets and banks.
The top rebuilds a back-invalidated line from the bank number, the set and the stored tag:
LA[15:8] = set ^ reverse(tag[7:0]) ^ tag[15:8], and LA[7:5] = bank ^ (the XOR of the other groups of the bank hash).

Entry format
------------

Each way of a set is one 64-bit word of a ``fakeram_256x64`` macro, at the address given by the set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [25:0]
     - tag
   * - [27:26]
     - state: 0 invalid, 1 shared, 2 exclusive, 3 spare (read as invalid)
   * - [30:28]
     - activity count, 0 to 7; 7 means predicted dead
   * - [62:31]
     - presence, bit m for module m
   * - [63]
     - parity, even over the whole word (the XOR of all 64 bits is 0)

A way is valid when its state is shared or exclusive and its parity is good.
A way with bad parity is failed: it is treated as present in every module, never matches, is never chosen as a victim and is never written by traffic.
It stays failed until the next mesh reset.
The all-zero word is an invalid way with good parity.

Predictor
---------

Each bank has two predictor tables, T0 and T1, each one ``fakeram7_256x32`` macro of 2,048 four-bit entries, eight to a word.
Entry e of a table sits in word e[10:3], bits [4*e[2:0]+3 : 4*e[2:0]].
An entry's bits [2:0] hold a value from 0 to 7 and bit 3 is written 0 and ignored.

.. list-table::
   :header-rows: 1

   * - Table
     - Index (11 bits) from region R = LA[41:12]
   * - T0
     - R[10:0] ^ R[21:11] ^ {3'b000, R[29:22]}
   * - T1
     - R[21:11] ^ reverse11(R[10:0]) ^ {R[29:22], 3'b000}

The predicted remaining life is D = e0 + e1, clamped to 1 .. 7, where e0 and e1 are the two entries for the operation's region.
Every operation reads both entries in its read slot.

Training changes both entries by one step, each saturating at 0 and 7:

* Step down when a notice invalidates an entry whose count is below 7 (the line died early).
* Step up when a notice invalidates an entry whose count is 7, or when a lookup hits a valid way whose count is 7 (the line outlived its prediction).

Training writes both words back in a later write slot.
A training that is not dropped is written in the first cycle, from the fourth after its operation issued, in which its bank issues nothing.
Every operation that issues after that cycle reads it.
One training write can wait at a time; a training that finds one waiting is dropped, and a training write may overwrite an update made after its own read.
Training is best effort and no test can expect an exact table content after overlapping training.
The reset sweep writes every predictor word to 0x22222222, so D starts at 4 everywhere.

Operations
----------

Lookup
~~~~~~

A lookup carries the requesting module m, the line and a read-exclusive flag X.
It reads the set, and a clean match is a valid way with an equal tag.

On a hit the response reports result 0 and the way's state and presence before the update.
The way is then written with

* presence: presence | bit m for a read, bit m alone for a read-exclusive;
* state: exclusive if X is set or the new presence holds bit m alone, else shared;
* count: 7 - D.

On a miss the response reports result 0b01 with state invalid and presence zero, or result 0b10 with state invalid and presence all ones when the set holds at least one failed way.
The miss then allocates a way:

#. the lowest-numbered clean invalid way, if there is one, leaving the victim pointer as it is;
#. else a victim among the clean valid ways: the first way at count 7 at or after the set's victim pointer, going up and wrapping; with no way at 7, the first way of the highest count at or after the pointer.
   The pointer moves to the way after the victim, wrapping at WAYS.
#. When every way is failed, nothing is allocated, nothing is written and the response still reports result 0b10.

The new entry holds the tag, count 7 - D, presence bit m alone (all ones on result 0b10) and the state rule above.
Every other clean valid way of the set has its count raised by one, saturating at 7.
A victim leaves as a back-invalidation in the same response flit: its line and presence.
A victim whose count was 7 is counted as a dead victim, otherwise as a live one.

Eviction notice
~~~~~~~~~~~~~~~

A notice carries module m and the line.
On a clean match it clears presence bit m.
When the presence becomes zero the way becomes invalid (state 0, tag and count kept) and the predictor trains as above.
State and count are otherwise unchanged.
A notice with no clean match is counted as a notice miss and changes nothing, also when the set holds a failed way.
A notice produces no response.

Order
~~~~~

Each bank takes its operations one at a time.
Every operation sees the complete result, predictor training aside, of every operation issued before it in the same bank, at any distance in cycles.
The issue order follows these rules, and is free beyond them:

* Lookups of a bank issue in the order in which they reached the west edge, and so do notices.
* A notice for a line issues before any lookup of the same line that reached the west edge in the same or a later cycle.
* A lookup that reached the west edge before a notice of the same line may issue before or after it; both outcomes are correct.
* At most four lookups of a bank issue ahead of a notice, or of an entry read, that waits in the bank.
  Within that bound an entry read may issue before or after any lookup or notice of its bank that has not issued when its ENTRY_CMD write begins.
* Lookups and notices of different lines are taken in any order that keeps the rules above.

Responses of one bank leave the east edge in issue order.
Responses of different banks may leave in any order.
A back-invalidation always leaves in the flit of the lookup that chose its victim, so before the response to any later lookup of the same line.

The mesh must keep two rules of its own, because the slice cannot tell a stale message from a current one:

* A module sends a request for a line only after its earlier notice for that line was accepted on the notice link. Otherwise a notice held in the router behind a later re-request would clear the module's presence after the lookup had set it.
* A module sends no notice for a line while its own request for that line has no response. Otherwise a notice of an old shared copy could issue after the module's read-exclusive and clear the bit of the new owner.

With both rules, a lookup and a notice of the same line from one module are never in the slice together, and the free orders above only concern different modules.

Request link (west)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``req_valid``
     - in
     - 1
     - a request flit is present in this cycle
   * - ``req_flit``
     - in
     - 96
     - request flit
   * - ``req_credit``
     - out
     - 1
     - one request credit returned in this cycle

.. list-table:: Request flit
   :header-rows: 1

   * - Bits
     - Field
   * - [41:0]
     - LA; bits [4:0] are ignored
   * - [46:42]
     - requesting module
   * - [47]
     - read-exclusive flag
   * - [63:48]
     - transaction tag, returned in the response
   * - [95:64]
     - reserved, ignored

The slice holds 16 request credits.
A sender may send a flit only while it holds a credit, and uses one per flit.
After each mesh reset the slice returns all 16 credits, one per cycle, once its sweep has finished, and later one for each flit that leaves the east edge.
Every flit sent with a credit is accepted; there is no back-pressure on ``req_valid``.

Eviction-notice link (west)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``evn_valid``
     - in
     - 1
     - a notice flit is present in this cycle
   * - ``evn_flit``
     - in
     - 64
     - notice flit
   * - ``evn_credit``
     - out
     - 1
     - one notice credit returned in this cycle

.. list-table:: Notice flit
   :header-rows: 1

   * - Bits
     - Field
   * - [41:0]
     - LA; bits [4:0] are ignored
   * - [46:42]
     - module that evicted the line
   * - [63:47]
     - reserved, ignored

The slice holds 16 notice credits. After the sweep it returns all 16, one per cycle, and later one for each notice that issues in its bank, four cycles after the issue when no other notice credit is owed, and one a cycle when several are owed.

Response link (east)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rsp_valid``
     - out
     - 1
     - a response flit is present in this cycle
   * - ``rsp_flit``
     - out
     - 128
     - response flit
   * - ``rsp_credit``
     - in
     - 1
     - one response credit granted in this cycle

.. list-table:: Response flit
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - transaction tag of the lookup
   * - [17:16]
     - result: 0 hit, 1 miss, 2 miss in a set with a failed way (presence all ones), 3 unused
   * - [19:18]
     - state before the lookup
   * - [51:20]
     - presence before the lookup
   * - [52]
     - back-invalidation valid
   * - [89:53]
     - back-invalidated line, LA[41:5]
   * - [121:90]
     - back-invalidated presence
   * - [127:122]
     - zero

Every lookup produces exactly one response flit.
Bits [121:53] are zero when bit 52 is clear, and ``rsp_flit`` is meaningful only while ``rsp_valid`` is high.
The slice sends a flit only while it holds a response credit from ``rsp_credit``, and uses one per flit.
The home agent must not have more than 31 credits outstanding at the slice.
Credits are counted from the third mclk edge after reset release (below), independently of the sweep, so the home agent can grant its credits right after reset.

While the slice holds no response credit, responses wait in the slice in four places for each bank and one more for each half (banks 0, 1, 4 and 5, and banks 2, 3, 6 and 7).
A bank issues a lookup only while its response has a place.

Latency
-------

A lookup that meets no contention has its response flit on the east pins exactly 8 cycles after its request flit was on the west pins: a request with ``req_valid`` high in cycle c gives ``rsp_valid`` high in cycle c + 8.
No contention means, as seen at the ports, that every earlier request has had its response, no notice was accepted in the same cycle or the 16 cycles before, no ENTRY_CMD write naming the lookup's bank is under way, and the slice holds at least one response credit.
Under contention a response is later, never earlier.

Register access (north, AHB-Lite slave on fclk)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size; only 0b010 (word) is served
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave's transfer has ended
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
IDLE and BUSY transfers get a zero-wait OKAY.
A byte or halfword transfer, an unaligned address and an address not in the map get the two-cycle ERROR response.
Registers in the fabric domain answer with zero wait states.
Registers in the mesh domain cross by a request and acknowledge handshake and insert wait states until it completes.
While the mesh domain is in reset or sweeping, an access to a mesh register gets the ERROR response and does not wait on the mesh clock.
A write to a read-only register gets the ERROR response.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Content
   * - 0x000
     - ID
     - fclk
     - RO
     - 0x4B534631
   * - 0x004
     - CONFIG
     - fclk
     - RO
     - [3:0] WAYS, [7:4] banks (8), [15:8] request credits (16), [23:16] notice credits (16), [27:24] REVISION (A1 only: 1; 0 in every other part)
   * - 0x008
     - STATUS
     - fclk
     - RO
     - [0] mesh ready: out of reset and swept
   * - 0x00C
     - SCRATCH
     - fclk
     - RW
     - 32 bits, no function, 0 after a fabric reset
   * - 0x100
     - CTRL
     - mclk
     - RW
     - write 1 to [0] to clear every event counter, reads 0; [1] FREEZE (A1 only, below)
   * - 0x104
     - INJECT
     - mclk
     - RW
     - [2:0] bank, [15:4] way mask, [31] armed
   * - 0x108
     - ENTRY_CMD
     - mclk
     - RW
     - [2:0] bank, [11:4] set, [19:16] way; a write reads that entry
   * - 0x10C
     - ENTRY_LO
     - mclk
     - RO
     - entry word [31:0]
   * - 0x110
     - ENTRY_HI
     - mclk
     - RO
     - entry word [63:32]
   * - 0x114
     - ENTRY_STATUS
     - mclk
     - RO
     - [0] the entry failed parity
   * - 0x140 to 0x168
     - counters
     - mclk
     - RO
     - eleven 32-bit event counters, below

Bits that the map does not name read 0, and writes to them are ignored.

INJECT arms a parity error.
The next update of the chosen bank (the next lookup or notice that writes its set) makes every way that it writes and that the mask selects fail, and the armed bit then clears, also when the update writes none of the selected ways.
A hit, or a notice with a clean match, writes its own way, even when nothing in it changes.
An allocation writes every way of the set that has not failed.
An update of the bank that issues while the INJECT write is under way may or may not take the arm, and the first that issues after the write has ended takes it if none did.
Mask bits of way WAYS and above select nothing, and the register keeps all 12 bits at any WAYS.
Every later operation of that bank sees those ways failed, and the stored word has its parity bit inverted.
A write with [31] low disarms.

A write to ENTRY_CMD ends only when the entry has been read into ENTRY_LO, ENTRY_HI and ENTRY_STATUS.
The entry is the one that the next lookup of that set would see, including updates still in the write buffer; for a failed way it is the word as stored.
ENTRY_LO, ENTRY_HI and ENTRY_STATUS always hold one entry, from before or from after any operation of the bank that issues while the write is under way.
A way number of WAYS or more gets the ERROR response and changes nothing.

.. list-table:: Event counters (all banks added, wrapping at 2^32)
   :header-rows: 1

   * - Offset
     - Counts
   * - 0x140
     - lookups issued
   * - 0x144
     - hits
   * - 0x148
     - misses (results 1 and 2)
   * - 0x14C
     - allocations
   * - 0x150
     - back-invalidations
   * - 0x154
     - dead victims (count 7)
   * - 0x158
     - live victims
   * - 0x15C
     - notices issued
   * - 0x160
     - notice misses
   * - 0x164
     - operations that read at least one failed way
   * - 0x168
     - stall cycles: for each bank, cycles with a queued lookup and no lookup issued

Counters are cleared by a mesh reset and by CTRL.
Events reach the counters a few cycles after their operation issues, so a count read just after a CTRL clear may include operations that issued up to four cycles before it.

Revision A1: counter freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A1 of the six-way part adds FREEZE as CTRL[1] and reads 1 in CONFIG[27:24] (REVISION).
Every other part reads 0 there, and in those parts CTRL[1] is ignored and reads 0.
Firmware reads REVISION before it uses FREEZE.

FREEZE is a mesh-domain register, read and write, and 0 after a mesh reset.
A write to CTRL sets FREEZE to bit [1] of the written data, and a 1 in [0] of the same write clears the counters as before, so one write can clear and freeze together.
A read of CTRL returns FREEZE in [1] and 0 in every other bit.

While FREEZE is 1, no counter changes except by a clear.
Events that reach the counters' input stage in those cycles are not counted and are lost.
A counter's pending carry into its upper half is held too, and a read adds it as always.
The behaviour at the ports is therefore:

- While FREEZE reads 1, every read of a counter returns the same value, whatever the traffic, until FREEZE is written 0 or the counters are cleared.
- A clear while FREEZE is 1 sets every counter to 0, and every later read while frozen returns 0.
- After FREEZE is written 0, counting resumes.
  Operations that issue, and stall cycles that occur, from four mesh cycles before the address phase of that write to the end of its data phase may or may not be counted.
  Every later one is counted.
  The same window applies to the write that sets FREEZE: operations that issue before the window are counted, those after it are not.
- A mesh reset clears FREEZE and every counter.
  A fabric reset leaves FREEZE and the counters as they are, so the counters stay frozen through it.
- A write to CTRL while the mesh domain is in reset or sweeping gets the ERROR response, as for every mesh register, and leaves FREEZE at 0.

The clock of each counter is still opened by ``scan_mode`` in test, whatever FREEZE holds.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``mclk``
     - in
     - mesh clock, 1.15 GHz
   * - ``mrst_n``
     - in
     - mesh reset, active low, asserted asynchronously
   * - ``fclk``
     - in
     - fabric clock, 400 MHz, asynchronous to mclk
   * - ``frst_n``
     - in
     - fabric reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_mode``
     - in
     - test mode: clock gates open, reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 104 chain inputs: [12b+11:12b] for bank b, [103:96] for the top's own chains
   * - ``scan_out``
     - out
     - 104 chain outputs, numbered as ``scan_in``

Each reset is released through a two-flop synchronizer in its domain.
We call edge 1 the first rising edge of a clock at which its reset is sampled high.

Mesh reset alone (``mrst_n``):

* Minimum low time: 4 mclk cycles.
* From the first mclk edge after ``mrst_n`` falls, ``rsp_valid``, ``req_credit`` and ``evn_credit`` are low. Every mesh queue, the pipelines, the counters, INJECT, ENTRY_CMD, ENTRY_LO, ENTRY_HI, ENTRY_STATUS and the credit counters clear; flits and notices in flight are lost.
* ``rsp_credit`` is counted when high at edge 3 or later.
* The sweep then writes every set of every bank (256 write slots). After it the slice returns 16 request credits and 16 notice credits, the first of them no later than edge 272. Flits may be sent from the cycle after the first credit.
* Until then ``rsp_valid``, ``req_credit`` and ``evn_credit`` stay low, and flits on ``req_valid`` and ``evn_valid`` are ignored.
* On fclk, STATUS[0] reads 0 and mesh registers answer ERROR from at most 3 fclk cycles after ``mrst_n`` falls until the fabric side has seen the sweep end.
  A mesh register access still waiting at the third fclk edge after ``mrst_n`` falls ends with ERROR. One whose acknowledge crossed before then ends OKAY, with the value read before the reset, because the fabric side learns of the mesh reset only through its synchronizer.

Fabric reset alone (``frst_n``):

* Minimum low time: 4 fclk cycles.
* From the first fclk edge after ``frst_n`` falls, the AHB slave, SCRATCH and the fabric side of the handshake are in reset. Mesh traffic and mesh registers are untouched.
* During reset ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, and address phases are ignored. The first address phase taken is one sampled at edge 3.
* A mesh register write in progress when ``frst_n`` falls may or may not take effect, and a read in progress is abandoned. After the reset the first mesh access waits until the mesh side has dropped its acknowledge.

Both resets together: both descriptions apply, each in its own domain.

In scan shift (``scan_en`` high) the SRAM chip enables are held off, so shifting leaves the arrays alone, while capture cycles may write them. A mesh reset follows any scan test.
