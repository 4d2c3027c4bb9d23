IOSM specification
==================

IOSM is the multipath I/O splitter and completion merger of the NVMe-oF
initiator in the storage DPU. It takes parent commands from the host queue
engine, cuts them into sub-commands, spreads the sub-commands over up to 16
transport paths, merges the sub-completions and returns one completion per
parent, in submission order. The DPU carries two instances, one per 200G port.

The block is built flat in ASAP7 as one level named ``iosm`` (top module
``iosm``), at 850 MHz at the SS corner (0.63 V, 100 C). It holds about 50,000
standard cells, 17 SRAM macros and one thermal sensor. The ports and the
registers are specified in :doc:`interface`, the review of this plan in
:doc:`design_review`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port edge
     - Period
     - Contents
   * - ``core_clk``
     - south
     - 1.176 ns
     - command and completion paths, all 17 SRAMs
   * - ``fabric_clk``
     - north
     - 2.0 ns
     - AHB-Lite slave and register file (``csr``)
   * - ``ref_clk``
     - north
     - 10.0 ns
     - thermal sensor interface and alarm (``tsense_ctrl``)

The three clocks are asynchronous to each other. Each clock may be up to 5%
from its nominal period. In the ``func`` mode
``scan_mode`` and ``scan_en`` are 0. In the ``shift`` mode all three clocks run
at 10 ns on their own ports, ``scan_mode`` is 1 and ``scan_en`` is 1. With
``scan_mode`` at 1 every clock gate is open and each reset synchronizer is
bypassed by its raw reset port.

Resets
------

Each domain has its own active-low reset port (``core_rst_n``,
``fabric_rst_n``, ``ref_rst_n``). Assertion and release are both synchronized:
the raw port goes through a two-stage synchronizer in its own domain, so no
output of the block changes between clock edges because of a reset. Every flop
outside the synchronizers takes a synchronous reset, because no ASAP7 scan flop
has an asynchronous one.

The synchronized reset first clears the port-enable flop of the domain, and
the domain's logic is cleared one cycle later. A transfer that completes on the
edge where the port-enable flop clears is therefore still taken by logic that
is not yet in reset, and from the next cycle on every ready and valid of the
domain's ports is 0. After release the port-enable flop sets only once the
domain has finished its own initialization.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Drops all core port handshakes, clears every core pipeline, credit and
       outstanding count, the retry queue, the done, error and pending vectors
       and the path down bits. After release the merger writes every parent
       context entry as not started (128 cycles, four banks in parallel), the
       issue unit loads all 1,024 tags with generation 0 into the free lists
       (128 cycles), and the core waits for a fresh copy of the configuration
       from ``csr``. Only then are the core ports enabled. Commands that were
       in flight are lost. The transport engines must be reset together with
       ``core_rst_n`` (see :doc:`integration`).
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - Returns every register to its reset value. The reset values reach the
       core and the sensor interface through the configuration transfers
       described under Crossings, so paths are disabled and the sensor is off
       until software programs them again. Pieces that have not left when the
       reset values reach the core are handed back with the host pathing
       error, because every path is then disabled. A parent cut after that
       is cut at the reset values, so one larger than 2\ :sup:`24` - 1 bytes
       at the reset LBA size ends with the invalid field status. Software
       must keep every path disabled until no parent is outstanding, then
       write ``GEOMETRY``, and only then enable paths. After release the slave
       holds ``ahb_hreadyout`` low for one cycle and then gives a two-cycle
       ERROR response, so that a transfer whose address phase was taken during
       the reset ends visibly in error. The bus ignores that response when no
       transfer to the block is in its data phase.
   * - ``ref_rst_n``
     - 4 ``ref_clk`` cycles
     - Clears the sensor settings, the captured code and ``temp_alarm``. The
       register file sends enable, trim, threshold and hysteresis again within one
       transfer after the restart wait (see Configuration and crossings), so
       the sensor runs with the programmed values without any software
       action. ``temp_alarm`` is valid again from the first code captured
       after that.

The minimum low time covers the two synchronizer stages, the port-enable flop
and the one cycle in which the logic clears. A shorter pulse is not allowed.
A reset of any length longer than the minimum has the same effect.

Data formats
------------

Dword *n* of a 512-bit SQE is bits ``[32n+31:32n]``. IOSM reads these fields
of a parent SQE.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - Opcode
     - CDW0[7:0]
     - 01h (write) and 02h (read) are split, all other opcodes are issued whole
   * - FUSE, PSDT
     - CDW0[9:8], CDW0[15:14]
     - copied
   * - CID
     - CDW0[31:16]
     - returned in the parent completion
   * - NSID
     - CDW1
     - copied
   * - SGL data block descriptor
     - CDW6 to CDW9
     - address (CDW6, CDW7), length (CDW8[23:0]), key and identifier
       (CDW8[31:24], CDW9); address and length rewritten per piece
   * - SLBA
     - CDW10, CDW11
     - rewritten per piece
   * - NLB
     - CDW12[15:0]
     - rewritten per piece (zero-based)
   * - CDW12 flags
     - CDW12[31:16]
     - copied

CDW2 to CDW5 and CDW13 to CDW15 of every sub-SQE are 0. The host queue engine
sends commands on this path without a metadata pointer or protection
information, so nothing is lost. For an opcode that is issued whole, CDW6 to
CDW12 are copied unchanged.

Each sub-SQE carries its own command identifier, ``CID = {generation[5:0],
tag[9:0]}``. A sub-completion (128-bit CQE) must return that CID in DW3[15:0]
and the path ID, zero-extended, in the SQ identifier field DW2[31:16]. Its
status field is DW3[31:17], and status code type (SCT) is DW3[27:25].

A parent completion has DW0 and DW1 at 0, DW2 = ``{12'b0, qid, 16'b0}``
(SQ identifier = the parent's queue ID, SQ head 0) and DW3 = ``{status, 1'b0,
parent CID}``. Its status is 0 for success, else the first error kept for the
parent.

.. list-table:: Status values made by IOSM
   :header-rows: 1

   * - Case
     - SCT, SC
     - status field (DW3[31:17])
   * - No usable path, or three reissues failed
     - 3h, 70h (host pathing error)
     - 15'h0370
   * - Read or write larger than 2\ :sup:`24` - 1 bytes
     - 0h, 02h (invalid field)
     - 15'h0002

Splitting
---------

Let ``S = 2^stripe_shift`` (4 KiB to 1 MiB) and, for each path *p*,
``M[p] = 2^mdts_shift[p]`` (4 KiB to 1 MiB), both in bytes. The cut size is
``G = min(S, M[p])`` over every enabled path *p*, up or down. A read or write
is cut at every multiple of ``G`` in the byte address space of the namespace
(``SLBA << lba_shift``). Because ``G`` is at most the smallest maximum transfer
of any enabled path, every piece fits every enabled path, also on reissue.

Example: with ``S`` = 128 KiB, every ``M`` at least 128 KiB and 4 KiB LBAs, a
1 MiB read at SLBA 0 gives 8 pieces of 32 LBAs, one a cycle.

For piece *i* with LBA offset ``o`` from the parent's SLBA and ``n`` LBAs, the
sub-SQE has SLBA = SLBA + ``o``, NLB = ``n`` - 1, SGL address = address +
(``o`` << ``lba_shift``) and SGL length = ``n`` << ``lba_shift``. A read or
write of more than 2\ :sup:`24` - 1 bytes (the keyed SGL length limit) is not
issued; it completes with the invalid field status. Therefore a parent has at
most 4,097 pieces (an unaligned start adds one), a piece at most 2,048 LBAs
and an offset at most 32,767 LBAs.

The stripe and LBA size must only change while no parent is outstanding.
Path enables and maximum transfers may change at any time. A change reaches the
splitter within 16 ``core_clk`` cycles after the AHB write ends. Each parent is
cut with the cut size in force when it enters the splitter, and keeps it for
all its pieces, so no piece crosses a cut boundary. A piece that is larger
than the maximum transfer of every usable path after such a change is handed
back with the host pathing error, like a reissue with no path large enough.

Whole commands (opcodes other than 01h and 02h) count as the smallest size
class, so any usable path can take them.

Path selection
--------------

A path is usable when it is enabled and up, and eligible for a piece when it
is usable, holds at least one credit and its maximum transfer is at least the
piece's length in bytes. Each piece goes to the eligible path with the fewest
outstanding sub-commands, the lowest path ID winning a tie. The credit is spent
and the outstanding count raised in the cycle of the choice. A sub-command
stops being outstanding when its completion is accepted (not dropped).

With usable paths large enough but none eligible, the piece waits. With no
usable path large enough, the piece is handed to the merger with the host
pathing error, and so counts as an error completion of its parent. A parent
therefore always completes. A read or write over the size limit is handed back
the same way, as one piece with the invalid field status (its table entry is
marked whole and last, with a count of one).

Each path has a credit count, 0 after a core reset. Every set bit of
``sub_credit`` adds one credit to its path. The transport engine gives its
initial credits this way after reset. A credit count saturates at 255.

Tags, generations and the sub-command table
-------------------------------------------

Each sub-command holds a tag (0 to 1,023) from the free lists, from the
moment it is first issued until its final completion. A free-list entry is a
10-bit tag and its 6-bit generation. The merger returns a tag with generation
+ 1, and a reissue uses the same tag with generation + 1.

Tags come from four free lists, one for each bank of the sub-command table
(bank = ``tag[9:8]``). The issue unit writes a new table entry in the same
cycle that it takes the tag, and takes it from a bank that the merger does not
read in that cycle, so that new issues and merges never meet on a table bank.
Reissue reads and writes of the table also avoid the bank that the merger
reads in that cycle.

The order in which tags are handed out is fixed, so that a testbench can
predict every command identifier from the ports. Each list is a FIFO, filled
in increasing order by the load after a core reset (list 1 holds tags 256 to
511) and then in the order in which the merger frees tags. A new sub-command
takes the front tag of the lowest-numbered list that has a tag ready and whose
table bank the merger does not read in that cycle. A list has up to four tags
ready in flops in front of its register file, and is refilled as follows:

- Lists 0 and 1 share one register file, and lists 2 and 3 the other. Each
  register file gives one refill read a cycle, and a tag read in cycle t can
  be taken from cycle t + 2.
- A list asks for a read while it has fewer than four tags ready or arriving
  and more in its register file. It counts its ready tags before that cycle's
  take. It does not ask in a cycle in which a tag is freed into the register
  file word (four entries) that holds its next tag, because the read data
  would be undefined.
- When both lists of a register file ask, the one that did not get that
  file's last read goes first.
- The load after a core reset writes the register files only and leaves
  every list's ready flops empty. The refill reads start in the cycle after
  the load's last write, which is the last cycle before the core ports open,
  with the even list of each file first.

For example, single-piece parents offered from the first open cycle, with
credit on an enabled path and no completion arriving, take tags 0 1 2 256 3
257 4 258.

The merger reads the table for one completion a cycle, at the earliest in the
cycle after its handshake. When the RDMA and TCP streams hand over in the same
cycle, the stream not read last goes first. A final completion frees its tag
two cycles after that read. For example, tag 512 from list 2 can leave while
list 1 still holds tag 308, when the ready tags of list 1 have run out
because list 0 shares its refill reads, or when the merger reads bank 1 in
that cycle. Hand-backs and given-up retries also take and free
tags, but out of sight of the ports, so the order can only be followed from
the ports until the first of them.

.. list-table:: Sub-command table entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - parent slot
   * - [9]
     - parent lap
   * - [15:10]
     - generation
   * - [19:16]
     - path
   * - [21:20]
     - reissues so far (0 to 3)
   * - [22]
     - last piece of the parent
   * - [23]
     - whole command (opcode not split)
   * - [39:24]
     - LBA offset from the parent's SLBA; for a whole command, NLB
   * - [50:40]
     - piece length in LBAs minus 1 (split pieces)
   * - [63:51]
     - on the last piece, the parent's piece count minus 1

Merging
-------

The merger takes one sub-completion a cycle from the RDMA stream, the TCP
stream and the issue unit's hand-backs, round robin. It reads the table entry
of the completion's tag and drops the completion, without any other effect,
when

- the generation in its CID differs from the entry's, or
- the path in its SQ identifier differs from the entry's, or
- the tag's reissue-pending bit is set.

A completion whose path ID is ``PATHS`` or more is dropped too. Its table
entry is still read, as for every completion that the merger takes. Hand-backs
are never dropped, and they retire nothing and make no counter event, since
they are not outstanding on any path. A completion that is not dropped updates its
parent's context: the merged count rises by one, the first error is kept, and
the last piece records the parent's piece count. A completion whose SCT is 3h
is a path failure instead: the merger marks its path down, queues the tag for
reissue and sets its pending bit, and the parent's count does not change. Any
other non-zero status is an error of the parent, and the first such error in
merge order is the one returned.

The parent is complete when its piece count is known and equals its merged
count. The merger then sets the slot's done bit, and its error bit if an error
was kept. After a final completion the tag returns to its free list with the
table entry's generation plus 1. Merge order is the arbitration order, so
"first error" means the first in that order.

Back-to-back completions to one parent must merge in successive cycles. The
parent-context read, the compare with the parent still being written and the
count and status merge fit one cycle, and a completion that meets an older one
to the same parent in flight takes the merged value from a bypass.

Parent slots are ring entries. A context entry written in an earlier use of
its slot is recognised by its lap bit and read as not started.

An engine sends exactly one completion for each sub-command it was given.
After it has returned a path failure for a sub-command it discards any later
response to that sub-command. The generation and path checks are a second
guard, within 64 uses of one tag.

Reissue
-------

The retry queue holds tags for reissue. It is an 8-entry flop FIFO in front
of the 256-entry retry SRAM, which takes the overflow, so the merger never
stalls for retries. When both are full, the pending bit alone records the
retry, and the queue enters overflow mode. In overflow mode no new retry is
put in the queue, however much room it has, and every new retry is recorded
only in the pending vector. Once the queue is empty, a scan of the pending
vector offers each set bit for reissue. Overflow mode ends when a full pass of
the scan finds the vector empty. A tag is therefore offered for reissue
exactly once for each failure.

Three more rules keep that true. A scan pass starts only when no offered tag
is still waiting for its pending bit to clear, or that tag would be offered
twice. A pass counts as clean only if it found nothing and no retry was
recorded during it, or a retry recorded behind the scan pointer would be left
behind. Outside overflow mode a new retry goes to the SRAM whenever the SRAM
holds anything, so that retries leave in order, and overflow mode starts when
a retry finds no room. The issue unit clears each offered tag's pending bit
exactly once, no later than the reissued sub-SQE leaves, and never for a piece
that it hands back before its first issue.

The queue holds 264 retries in order (8 in the FIFO, 256 in the SRAM), and
the issue unit holds one more while it works on it, so 265 failures can be in
order before overflow mode starts.

The issue unit prepares one retry at a time, and new pieces keep leaving
while it reads the descriptor and rebuilds the command. A prepared retry goes
ahead of a new piece in the same cycle. A retry may therefore wait behind many
new pieces when failures are frequent. A reissue reads the table
entry and the parent descriptor, then picks an eligible path as above (the
failed path is down and so not usable). It writes the entry back with the new
generation, path and reissue count, clears the pending bit and sends the
sub-SQE. A tag that has been reissued three times, or that finds no usable path
large enough for it, is handed back to the merger with the host pathing error
instead, and its pending bit is cleared. Missing credit only delays a reissue.

Before a retried tag is handed back, the issue unit writes its table entry
once more with the generation raised by one, and only then sends the
hand-back; the merger frees the tag with the generation after that. Without
this write a late response from the failed path, arriving after the pending
bit clears and before the tag is reused, would pass all three drop checks
(the Murphi message model found this case, see ``model/murphi/README.rst``).
A late response stays harmless only while its tag has moved fewer than 64
generations, which is why the engine rule above is needed as well.

Release
-------

The release unit (module ``parent_release``, since ``release`` is a
SystemVerilog keyword) returns parents in ring order. When the head slot's done bit is set,
it sends the completion with the CID and queue ID from the release ring and,
for a failed parent, the status read from the parent context. It clears the
done and error bits and frees the slot. The done and error vectors are flops
in ``parent_release``. Release reads the parent context only for a failed
parent, and yields that read port to the merger. A parent's slot is taken
when the host handshake completes, so parents still in the ingress skid
buffer count toward the ring's 512 entries.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Target
   * - ``issue_rate``
     - sub-commands issued per cycle in the steady-state window of the
       sustained workload
     - 1.0
   * - ``merge_rate``
     - sub-completions merged per cycle in the same window
     - 1.0
   * - ``burst_issue_cycles``
     - cycles from the first to the last sub-command of a lone 1 MiB read over
       128 KiB stripes, inclusive
     - at most 8
   * - ``first_issue_cycles``
     - largest number of cycles from a lone parent's acceptance to its first
       sub-command
     - at most 7
   * - ``release_cycles``
     - largest number of cycles from a head parent's last sub-completion to its
       completion, without contention (no other completion or hand-back
       arriving in the same cycles)
     - at most 8

A cycle count is the difference of the two ``core_clk`` edges at which the
handshakes complete (``valid`` and ``ready`` both 1).

Memories
--------

All SRAMs are in ``core_clk``. Each sits behind a wrapper that holds its chip
and port enables low when idle and while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Macros
     - Organization
   * - Parent context
     - 512 x 64
     - 4 x ``fakeregfile_128x64``
     - bank = slot[1:0], word = slot[8:2]
   * - Parent descriptors
     - 512 x 256
     - 4 x ``fakeram_256x128``
     - bank = slot[0], word = slot[8:1], two macros side by side per bank
   * - Sub-command table
     - 1,024 x 64
     - 4 x ``fakeram_256x64``
     - bank = tag[9:8], word = tag[7:0]
   * - Retry queue
     - 256 x 32
     - 1 x ``fakeram7_256x32``
     - circular buffer of tags
   * - Tag free lists
     - 4 x 256 x 16
     - 2 x ``fakeregfile_128x64``
     - two lists per macro, four 16-bit entries per word, masked writes
   * - Release ring
     - 512 x 32
     - 2 x ``fakeregfile_128x64``
     - macro = slot[0], half = slot[1], word = slot[8:2], masked writes

A register file macro must not be read and written at one word in one cycle;
the read data is then undefined. The read data of a single-port macro is
undefined in a write cycle. The simulation models in ``macros/`` return X in
both cases, so that a misuse shows in the testbench.

.. list-table:: Parent context entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - lap of the use that wrote the entry
   * - [1]
     - started
   * - [2]
     - piece count known
   * - [15:3]
     - piece count minus 1
   * - [28:16]
     - merged count
   * - [29]
     - error kept
   * - [44:30]
     - first error status

.. list-table:: Parent descriptor (256 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - CDW0[15:0]
   * - [47:16]
     - CDW1
   * - [175:48]
     - CDW6 to CDW9
   * - [239:176]
     - CDW10, CDW11
   * - [255:240]
     - CDW12[31:16]

A release ring entry is ``{12'b0, qid[3:0], cid[15:0]}``.

Configuration and crossings
---------------------------

Configuration is written over AHB-Lite into ``csr`` on ``fabric_clk``. The
register file sends it to the core as one word, over and over, through a
two-phase (toggle) request and acknowledge handshake with two-stage
synchronizers. The sender holds the word in its own flops while a request is
open, and the receiver takes it one synchronizer delay after the toggle
arrives. The word is ``{path_up_toggle[PATHS-1:0],
mdts_shift[PATHS-1:0][4:0], path_enable[PATHS-1:0], lba_shift[3:0],
stripe_shift[4:0]}``. Because it is sent again as soon as a transfer ends, a
reset of either side is followed by a complete copy within one round trip
(at most 13 ``core_clk`` cycles were measured), with no refresh request. The
same scheme sends the sensor enable, trim, threshold and hysteresis from ``fabric_clk`` to
``ref_clk``, and the last code and alarm from ``ref_clk`` back to
``fabric_clk``.

A two-phase handshake has no return to zero, so after its own reset each side
waits before it takes part again, until the far side has seen the reset and
dropped any half-finished transfer. No word is then taken while it changes.
Counted from the start of the reset, the wait must last
``ceil(4 T_far / T_own) + 6`` of its own cycles, where ``T`` is a clock
period. The reset needs 3 cycles to clear the side's request or acknowledge
flop, the far side up to 4 of its cycles to react, and its answer 3 more own
cycles through the synchronizer. The block counts the waits from the release
of its synchronized reset: 10 ``core_clk`` cycles, 6 ``fabric_clk`` cycles
towards the core, 23 towards ``ref_clk``, and 4 ``ref_clk`` cycles. A reset of
minimum length puts 6 own cycles ahead of them, and the rule then holds at
every period that Clocks and modes allows. A much slower ``fabric_clk`` would
need longer waits.

After a reset of either side the last word can still be taken once more.
This does no harm, because the configuration and sensor words can be applied
twice, and ``csr`` drops a repeated read response with its flush (below).

A path is brought up by writing 1 to its bit of ``PATH_UP``. ``csr`` holds
the write until the next configuration transfer starts, and that transfer
flips the path's toggle in the word once, however many such writes came
before it. The core brings up each path whose toggle changed. The first word
after a core reset sets the reference and brings up nothing;
every path is up after a core reset. A fabric reset clears the toggles, which
brings up every path whose toggle was 1, at a time when every path is
disabled. A failure and a bring-up of one path in the same cycle leave the
path down.

Per-path counters and the up bits live in the core. An AHB read of them sends
the register index (``haddr[9:2]``) to the core and waits for ``{index,
value}`` through a second handshake. After every core start and every fabric
reset ``csr`` first sends a flush request (index 0) and drops every response
until the flush is answered, because a reset can make the far side repeat its
last response. If the core is in reset or not yet initialized (the core
port-enable flop, synchronized into ``fabric_clk``), the read ends with an
ERROR response instead. No signal crosses between ``core_clk`` and
``ref_clk``.

Thermal sensor
--------------

The sensor (``thermal_sensor``, 10 x 8 um) runs on ``ref_clk``. Its code and
valid change 1.8 ns after the rising edge, and its enable and trim need
0.4 ns of setup and 0.15 ns of hold. ``tsense_ctrl`` drives enable and trim
from flops and captures the code when valid is 1. ``temp_alarm`` leaves from a
flop. The sensor's views (LEF, Liberty at SS, TT and FF, behavioral model) are
in ``macros/``. Its 0.3 mW comes from its own VDDA bump.

The alarm has hysteresis, new in release 1.1. In release 1.0 ``temp_alarm``
was high exactly while the last code was at least the threshold, so a code
that hovered at the threshold raised and dropped it with each conversion, and
the DPU's thermal management needs it to stay up until the die has cooled by
a set amount. ``TSENSE_THRESHOLD[25:16]`` holds the hysteresis, reset 0, and
travels to ``ref_clk`` with enable, trim and threshold in the same settings
transfer. In every ``ref_clk`` cycle, with the settings that have arrived
there, ``tsense_ctrl`` computes the next alarm value:

.. list-table::
   :header-rows: 1

   * - Alarm now
     - Next alarm
   * - any, with the sensor disabled
     - 0
   * - 0
     - 1 when a code has been captured since ``ref_rst_n`` and the last code
       is at least the threshold
   * - 1
     - 0 when the last code is below threshold minus hysteresis, computed
       without wrap, else 1

Where the hysteresis is at least the threshold, threshold minus hysteresis
is zero or less, so the alarm stays up until the sensor is disabled or
``ref_rst_n`` is asserted. A change of threshold or hysteresis while the
alarm is up only moves the level at which it falls, and a threshold raised
above the last code does not drop it while the code is still at or above
threshold minus hysteresis. A ``fabric_rst_n`` alone returns the register
fields to their reset values, which reach ``ref_clk`` with the next
transfer. The sensor is then disabled, so the alarm falls. A ``ref_rst_n``
alone clears the alarm, the captured code and the received settings, and the
alarm stays low until the programmed settings have arrived again and a new
code has been captured. With hysteresis 0 the rule is the one of release 1.0,
so every port then behaves as in release 1.0 for every input sequence.
``TSENSE_STATUS[16]`` shows the alarm, as before.

For example, with threshold 600 and hysteresis 20, the alarm rises at the
first captured code of 600 or more and falls at the first code below 580.

Clock gating
------------

The ``core_clk`` tree has one clock gate for each unit and for each SRAM
group, placed near the root. A gate's enable is high in every cycle in which
its unit has work or an input that may start work, so that in an idle block,
with clocks running, no command and a quiet bus, only the trunk, the gates and
the always-on registers toggle. Wide datapath registers also get enable-based
gates from synthesis. Those are ``ICGx1_ASAP7_75t_L`` and the unit and SRAM
gates are ``ICGx2_ASAP7_75t_L``, the LVT versions of the cells, because every
clock cell in the block is LVT. ``SE`` is ``scan_mode``.

Each SRAM gate is enabled by its own SRAM's access, that is a read or a write
of a register file, or ``ce_in`` of a single-port macro. Two rules follow,
and the idle power depends on both:

- With ``scan_mode`` at 0, ``SE`` is 0 at every gate, so no gate is held
  open in the functional mode.
- With ``scan_mode`` at 0, an SRAM clock pin rises only in a cycle in which
  that SRAM is read or written. An idle block therefore clocks no SRAM.

The rules cannot be seen at the ports, because an SRAM that is clocked
without an access keeps its contents and its read data is used only in the
cycle after a read. They are checked on the RTL by watchers bound into the
SRAM models and the gate cells, outside the sign-off testbench.

Scan
----

Eight scan chains of balanced length are stitched by location after
placement and shifted at 100 MHz. A chain that passes from one clock domain
to another does so through a lockup latch, and no chain ends on a
synchronizer's first stage. The sensor's enable and trim are driven, and its
code and valid captured, by scan flops. ``scan_out`` is 0 until the chains are
stitched.

RTL freeze
----------

The RTL was frozen at the content of commit 0902ff2 after the first full
pass to GDS (``runs/08_clock_tree.rst`` to ``runs/10_detailed_route.rst``),
whose misses were in the layout, the power grid and the sign-off entries.
Since then an RTL change needs a reason from a report, a review or a failing
test, and the run record that gives it. Two changes have been made under
that rule, both from the second pass (``runs/12_second_pass.rst``):

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Registers that are indexed by a path or queue number (``path_state``
       counters, ``csr`` MDTS shifts, ``path_select`` credits and outstanding
       counts, the ``splitter`` queue entries) are packed arrays, and the
       per-path words are picked by comparing the path number with each
       index.
     - Synthesis turned the unpacked arrays into memories. It kept a word for
       every value of the 4-bit path number (798 flops for paths 10 to 15),
       and merged or renumbered the words of the others, so that the RTL
       match failed on 220 registers and 264 macro inputs and the three
       setup misses ended on the extra counters. With the change the match
       passes on the synthesized netlist, and synthesis drops from 49,623 to
       46,088 cells.
   * - Every ``clock_gate`` instance is ``ICGx2_ASAP7_75t_L``.
     - An SRAM wrapper's gate drives the macro's clock pin alone, and with
       ``ICGx1`` that pin reached 0.3223 ns against the 0.32 ns slew limit
       at SS.

The path count stays at 10. The block's ports, bench and sign-off entries
are sized for it, throughput does not depend on it, and the routed design at
10 paths (synthesis plus scan, the clock trees and hold buffers) comes to
about 50,000 cells.

The outline is fixed with the RTL. At 53% utilization and a height 1.6
times the width, the measured areas of the scan netlist and the macros
give a core of 147.852 x 236.52 um and a die of 150.012 x 238.68 um
(35,805 um2), as :doc:`floorplan` derives under Core size.

Units
-----

All units below run on ``core_clk`` unless marked. ``PATHS`` is the sizing
parameter (4 to 16) and ``PATH_BITS`` is ``$clog2(PATHS)``. The block is built
with ``PATHS`` = 10, the count whose first synthesis came nearest 50,000 cells
(49,962 cells, against 41,979 at the planned 8; see ``runs/paths_choice.rst``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``sqe_ingress``
     - skid buffer on the host SQE, parent slot from the ring tail,
       descriptor and release ring writes
   * - Splitter
     - ``splitter``
     - cuts the current parent at multiples of the cut size, one piece a cycle
   * - Path selector
     - ``path_select``
     - credits and outstanding counts, picks the eligible path
   * - Issue
     - ``sub_issue``
     - tag allocation, table write, sub-SQE formation, reissue, hand-back
   * - Merger
     - ``merger``
     - arbitration, table lookup, drop checks, parent-context merge, path
       failure, sweep after reset
   * - Retry queue
     - ``retry_queue``
     - FIFO, retry SRAM, pending vector and its scan
   * - Release
     - ``parent_release``
     - in-order parent completions from the done and error bits
   * - Path state
     - ``path_state``
     - configuration copy, path up and down, per-path counters
   * - Register file
     - ``csr`` (``fabric_clk``)
     - AHB-Lite slave, registers, configuration and counter transfers
   * - Sensor interface
     - ``tsense_ctrl`` (``ref_clk``)
     - sensor enable and trim, code capture, threshold compare,
       ``temp_alarm``

The issue pipeline is the ingress skid buffer, the cut (with the parent's
preparation), a two-entry piece queue, and then path select, tag, table write
and the output register in one stage. The cut comes before path select because
the cut size does not depend on the path. A lone parent's first sub-command
leaves 4 cycles after its handshake. Two single-cycle loops set the clock
there: path select with its credit and outstanding-count update, and the cut
with the next start offset (a 28-bit add, with the upper address bits
incremented a cycle ahead).

The merge pipeline takes 4 cycles. The port handshake is cycle 0. In cycle 1
the input registers are loaded, with the round-robin grant decided a cycle
ahead so that the readys and the table read come from flops. In cycle 2 the
table data arrives, the drop checks run and the context read is issued,
unless the slot equals the one being merged, whose value is then taken from
the bypass. The bypass is one stage deep, compares the slot only and forwards
the whole context entry, and the lap check is applied after it. Cycle 3 reads, merges and writes back. Cycle 4 sets the done bit,
and release sends the completion 2 cycles later. A reissue takes at least 7
cycles from the retry queue to the sub-SQE.

Signals between units
~~~~~~~~~~~~~~~~~~~~~

Each unit has a clock input ``clk`` (its own gated clock), a synchronous
active-high ``rst`` and an output ``clock_request``, which is high in every
cycle in which any of the unit's flops may change. The top feeds
``clock_request`` to the enable of the unit's clock gate. A valid without a
ready is taken in the cycle it is high. Read data of a table or ring read is
returned in the cycle after the request.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``cfg_stripe_shift[4:0]``, ``cfg_lba_shift[3:0]``,
       ``cfg_path_enable[PATHS-1:0]``, ``cfg_mdts_shift[5*PATHS-1:0]``,
       ``path_up[PATHS-1:0]``
     - ``path_state`` to issue side
     - configuration copy and path up bits
   * - ``path_fail_valid``, ``path_fail_path``
     - ``merger`` to ``path_state``
     - a path failure marks the path down
   * - ``merge_event_valid``, ``merge_event_path``, ``merge_event_error``,
       ``merge_event_failure``
     - ``merger`` to ``path_state``
     - counter events for an accepted sub-completion
   * - ``issue_event_valid``, ``issue_event_path``
     - ``sub_issue`` to ``path_state``
     - counter event for a sub-SQE sent
   * - ``free_valid``, ``free_tag[9:0]``, ``free_gen[5:0]``
     - ``merger`` to ``sub_issue``
     - tag returned to its free list with its next generation
   * - ``retire_valid``, ``retire_path``
     - ``merger`` to ``path_select``
     - one sub-command is no longer outstanding on that path
   * - ``retry_valid``, ``retry_ready``, ``retry_tag[9:0]``
     - ``retry_queue`` to ``sub_issue``
     - a tag offered for reissue
   * - ``pending_clear_valid``, ``pending_clear_tag[9:0]``
     - ``sub_issue`` to ``retry_queue``
     - the reissue (or hand-back) of that tag has been made
   * - ``giveup_valid``, ``giveup_ready``, ``giveup_tag[9:0]``,
       ``giveup_status[14:0]``
     - ``sub_issue`` to ``merger``
     - a hand-back, merged as an error completion of the tag's parent
   * - ``merge_table_read``, ``merge_table_tag[9:0]``,
       ``merge_table_data[63:0]``
     - ``merger`` to ``sub_table``
     - the merger's table read; the issue side avoids bank
       ``merge_table_tag[9:8]`` in a cycle with ``merge_table_read`` high
   * - ``ring_read``, ``ring_slot[8:0]``, ``ring_data[31:0]``
     - ``release`` to ``release_ring``
     - release ring read
   * - ``release_head[9:0]``
     - ``release`` to ``sqe_ingress``
     - lap and slot of the oldest parent not yet released; the ring is full
       when the tail is 512 ahead
   * - ``merge_init_done``, ``issue_init_done``
     - ``merger``, ``sub_issue`` to top
     - context sweep and free-list load finished after reset
   * - ``parent_valid``, ``parent_ready``, ``parent_slot``, ``parent_desc``,
       ``parent_nlb``
     - ``sqe_ingress`` to ``splitter``
     - the parent to cut
   * - ``piece_valid``, ``piece_ready``, ``piece_entry``, ``piece_command``,
       ``piece_nlb``, ``piece_class``, ``piece_invalid``
     - ``splitter`` to ``sub_issue``
     - a piece with its table entry, rewritten command and size class
       (log2 of its bytes, 0 for a whole command)
   * - ``select_request``, ``select_go``, ``select_class``, ``select_found``,
       ``select_usable``, ``select_path``
     - ``sub_issue`` and ``path_select``
     - path choice for a piece or a reissue, and the spend
   * - ``desc_write*``, ``desc_read``, ``desc_read_slot``,
       ``desc_read_grant``, ``desc_read_data``
     - ``sqe_ingress``, ``sub_issue`` to ``parent_desc``
     - descriptor write at acceptance and reissue read; the write wins the
       bank and the read waits for its grant
   * - ``ring_write*``
     - ``sqe_ingress`` to ``release_ring``
     - release ring write; a write that meets the word being read is parked
       and retried, and a read of a parked slot is answered from the parking
       buffer
   * - ``table_request``, ``table_read``, ``table_write``, ``table_tag``,
       ``table_wdata``, ``table_rdata``
     - ``sub_issue`` to ``sub_table``
     - the issue side's table access; ``table_request`` is an early,
       flop-based request for the table's clock gate
   * - ``retry_push_valid``, ``retry_push_tag``
     - ``merger`` to ``retry_queue``
     - a path failure to record
   * - ``pending_check_tag``, ``pending_check_hit``
     - ``merger`` and ``retry_queue``
     - same-cycle lookup of the pending bit for the drop check
   * - ``done_valid``, ``done_slot``, ``done_error``
     - ``merger`` to ``parent_release``
     - a parent completed
   * - ``context_read_request``, ``context_read_slot``,
       ``context_read_grant``, ``context_read_status``
     - ``parent_release`` and ``merger``
     - release's context read for a failed parent; the merger's reads come
       first, and the status arrives the cycle after the grant
