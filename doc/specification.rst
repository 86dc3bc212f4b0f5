Dublin-RSE tile specification
=============================

The Dublin-RSE tile runs ordered range scans over adaptive radix tree (ART)
indexes held in DDR5 memory. A scan command gives a lower and an upper 128-bit
key, the address of the root node and a record limit. The tile walks the tree
from the root down to the lower bound and then on in key order, and returns one
192-bit record for every key in the range, tagged with the scan's 8-bit ID. The
last record of every scan is a status record that carries the reason why the
scan ended.

Eight walkers do the walking, each with its own scan contexts, SRAMs and
pipeline. The top level holds the AXI4 read port towards the memory controller,
the scan command and result ports, the AHB-Lite register port, and the logic
that joins them to the walkers. From release 2.0 the core clock ``clk`` runs
at 1.0 GHz, the line rate of a DDR5-8000 channel, so the tile takes one 64-byte
line per cycle (section "Clocks").

Ports and registers are listed in the Interface page. The floorplan, clocking
and the main sizes are in the Floorplan and clocking page.

Keys and order
--------------

A key is 128 bits, read as 16 bytes. Byte 0 is ``key[127:120]`` and byte 15 is
``key[7:0]``. Keys compare as unsigned 128-bit numbers, so byte 0 is the most
significant. "The first ``n`` bytes of a key" are bytes 0 to ``n-1``.

Node format
-----------

The tree is made of 64-byte lines. Every line read by the tile is one AXI beat
of 512 bits, and bit ``i`` of a line is ``axi_rdata[i]``. An address in the tree
is a 48-bit byte address of a line, and its six low bits are ignored by the
tile. Every line that can be reached as a node starts with a type field.

.. list-table:: Node types (``line[2:0]``)
   :header-rows: 1

   * - Value
     - Node
     - Children selected by
   * - 0
     - Node4
     - up to 4 sorted key bytes
   * - 1
     - Node16
     - up to 16 sorted key bytes
   * - 2
     - Node48
     - occupancy bitmap, child slot is the bit's rank
   * - 3
     - Node256
     - occupancy bitmap, child slot is the byte itself
   * - 4
     - Leaf
     - (no children)
   * - 5 to 7
     - invalid
     - the scan ends with reason "bad node"

An inner node (types 0 to 3) is one header line and one or more child-pointer
lines.

.. list-table:: Header line of an inner node
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``type``
     - 0 to 3
   * - 11:8
     - ``depth``
     - index of the key byte that selects a child (0 to 15)
   * - 15:12
     - ``prefix_len``
     - number of compressed bytes just above ``depth``
   * - 24:16
     - ``count``
     - number of valid key bytes (Node4 and Node16 only)
   * - 79:32
     - ``children``
     - byte address of the first child-pointer line
   * - 255:128
     - ``prefix``
     - key bytes ``depth-prefix_len`` to ``depth-1``, each at its own key position
   * - 511:256
     - ``keys`` or ``bitmap``
     - Node4/Node16: key byte ``j`` at ``[256+8j +: 8]``, sorted ascending;
       Node48/Node256: bit ``b`` of the occupancy bitmap at ``[256+b]``

All other bits are zero and are not read. The prefix is stored at its key
position (the 128-bit field is laid out like a key) so that the walker can
merge it into the rebuilt key with a byte mask, without shifting.

A child-pointer line holds eight 64-bit entries. Entry ``e`` is
``line[64e +: 64]``, and its bits 47:0 are the byte address of the child's line.
A child's slot ``s`` selects line ``children + 64*(s/8)``, modulo 2^48, and
entry ``s mod 8``.

.. list-table:: Child slot of key byte ``b``
   :header-rows: 1

   * - Node
     - Slot
   * - Node4, Node16
     - the index ``j`` of ``b`` in the sorted key bytes
   * - Node48
     - the rank of bit ``b``: the number of set bits below ``b``. Any number
       of bits may be set.
   * - Node256
     - ``b``

.. list-table:: Leaf line
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - ``type`` (4)
   * - 255:128
     - ``key``
   * - 315:256
     - ``value`` (60 bits)

Bits 63:48 of an entry, leaf bits outside ``type``, ``key`` and ``value``, key
bytes at and above ``count``, prefix bytes outside the prefix and the
``count`` of a Node48 or Node256 are not read.

Example: a Node16 at depth 3 with a two-byte prefix ``0x41 0x42`` and children
on key bytes ``0x10`` and ``0x80`` has ``type`` 1, ``depth`` 3,
``prefix_len`` 2, ``count`` 2, ``prefix`` with byte 1 = ``0x41`` and byte 2 =
``0x42`` (that is ``line[247:240]`` = ``0x41`` and ``line[239:232]`` = ``0x42``),
and key bytes ``line[263:256]`` = ``0x10`` and ``line[271:264]`` = ``0x80``. The
child on ``0x80`` is entry 1 of the first child-pointer line.

A well-formed tree has ``depth`` strictly increasing from a node to its inner
children, so a path holds at most 16 inner nodes. If an inner node below the
root has ``prefix_len`` below its depth less its parent's depth less 1, so
that no node gives some bytes of its key, the lines read and the records
returned are free.

Scans
-----

A scan command carries ``lower``, ``upper``, ``root`` and ``limit``. The scan
returns every leaf whose key ``k`` satisfies ``lower <= k <= upper``, in
ascending key order, at most ``limit`` of them, as data records. It then ends
with exactly one status record. Scan IDs are given in acceptance order, modulo
256, starting from 0 after ``rst_n``.

.. list-table:: Result record (``res_record``)
   :header-rows: 1

   * - Bits
     - Data record
     - Status record
   * - 191
     - 0
     - 1 (done)
   * - 190:188
     - 0
     - end reason
   * - 187:60
     - leaf key
     - 0
   * - 59:0
     - leaf value
     - bits 15:0: number of data records of the scan; other bits 0

.. list-table:: End reasons
   :header-rows: 1

   * - Code
     - Reason
     - When
   * - 1
     - limit reached
     - the scan has sent ``limit`` data records, or ``limit`` is 0
   * - 2
     - upper bound passed
     - a key or key prefix above ``upper`` was found, or ``lower > upper``
   * - 3
     - tree end
     - the walk returned past the root
   * - 4
     - read error
     - a line of the scan came back with ``axi_rresp`` other than OKAY
   * - 5
     - bad node
     - a malformed node was read (see below)

A data record is sent as soon as its leaf has been read, so the status record
always comes separately and last. Records of one scan are returned in order.
Records of different scans interleave in any order.

A scan with ``limit`` 0 sends only its status record (reason 1, count 0) and
reads no line. A scan with ``lower > upper`` sends only its status record
(reason 2, count 0) and reads no line. Example: the scan [3, 5] over a tree
that holds keys 2 and 9 reads the root, finds 9 above 5 and ends with a single
status record, reason 2, count 0; with a tree that holds 2 and 4 it sends the
data record for 4 and then a status record with reason 3 and count 1.

Walk
----

The walker keeps for every scan the rebuilt key ``K``, a stack of up to 16
parent entries (node address, type, child byte and depth) and a flag
``seeking``, which is 1 while every byte chosen so far equals the lower bound's.
The walk below fixes which lines are read and in what order, so that the
reference model predicts every read as well as every record.

1. Start: end with reason 1 if ``limit`` is 0, or with reason 2 if
   ``lower > upper``. Otherwise set ``K`` to 0, ``seeking`` to 1, empty the
   stack and read ``root`` as a node arrived by descent.
2. A node line arrives. A read error ends the scan (reason 4). A type of 5 to 7
   ends it (reason 5).
3. Leaf: if ``seeking`` and ``key < lower``, pop. If ``key > upper``, end with
   reason 2. Otherwise send the data record; if the scan has now sent ``limit``
   records, end with reason 1, else pop.
4. Inner node arrived by descent: it is a bad node (reason 5) if its ``depth``
   is not greater than its parent's (the root has no such check), if
   ``prefix_len > depth``, or if a Node4 has ``count`` outside 1 to 4 or a
   Node16 outside 1 to 16. Merge ``prefix`` into ``K`` on bytes
   ``depth-prefix_len`` to ``depth-1``. If ``seeking``, compare the first
   ``depth`` bytes of ``K`` with those of ``lower``: below, pop; above, clear
   ``seeking`` and search from byte 0; equal, search from ``lower``'s byte
   ``depth``. If not ``seeking``, search from byte 0.
5. Inner node arrived by resume, with the stack entry's child byte ``c``: no
   bad-node check is made again, and the type and depth are taken from the
   entry. Merge the prefix as above and search from ``c+1``.
6. Search: find the smallest child byte ``b`` at or above the start byte. If
   there is none, pop. Otherwise set byte ``depth`` of ``K`` to ``b``; if
   ``seeking`` and ``b`` is above ``lower``'s byte ``depth``, clear ``seeking``.
   If the first ``depth+1`` bytes of ``K`` are above those of ``upper``, end
   with reason 2. Otherwise push (node address, type, ``b``, ``depth``), read
   the child-pointer line of ``b``'s slot, then read the child it names as a
   node arrived by descent. A read error on the child-pointer line ends the
   scan (reason 4).
7. Pop: if the stack is empty, end with reason 3. Otherwise take the top entry
   off the stack. If its child byte is 255, pop again; else read its node again
   as a node arrived by resume.

A visit is one node line that arrives for the scan in step 2, together with
the child-pointer line read after it. A resumed node counts as a visit again,
and so does a node line that ends the scan with a read error or as a bad node.
A child-pointer line is never a visit of its own. The
``FIGURE cycles_per_visit`` of a benchmark run is its cycle count divided by
the visits of all its scans.

Walker
------

Each walker holds ``NCTX`` scan contexts (32). The context scheduler keeps each
context's state in flops and picks one ready context every cycle, round-robin
among contexts 0 to ``NCTX-1``. A context has at most one line outstanding.
Successive stages of the walker's pipeline hold different contexts, and a
context is not picked again until its previous step has written back.

.. list-table:: Walker memories
   :header-rows: 1

   * - Memory
     - Macro
     - Word ``a``
   * - line buffer
     - ``fakeram7_64x256``
     - context ``a/2``, half ``a mod 2`` of its last line (half 0 is bits 255:0)
   * - key store
     - ``fakeram7_64x256``
     - ``2c``: ``{K, upper}``; ``2c+1``: ``{lower, 128'b0}``
   * - parent stack 0
     - ``fakeram_256x64``
     - context ``c``, levels 0 to 7: word ``8c + level``
   * - parent stack 1
     - ``fakeram_256x64``
     - context ``c``, levels 8 to 15: word ``8c + level - 8``

A parent stack entry is ``{depth[4:0], child byte[7:0], type[2:0], address[47:0]}``,
64 bits. Every SRAM input comes from a flop beside the macro and every SRAM
output is registered beside the macro before any logic.

Line writes take priority over every read. A line whose ``rs_valid`` is 1 at
the walker's port in cycle ``k`` has its first half written into the line buffer
in cycle ``k+2`` and its second half in ``k+3``. The walker therefore accepts a
line at most every second cycle, and the top never sends two lines to one
walker in consecutive cycles.

Result fairness
---------------

A record leaves a walker only with a result credit. The walker holds two
credits after reset and gets one back with every ``res_credit`` pulse. The
step that makes a record (a leaf in range, or the status record) takes its
credit in stage 6 of the walker's pipeline, and the record's first beat is on
``res_valid`` two cycles later. The step is refused in stage 6 if no credit is
left, if the record one stage ahead still has its second beat to send, or, from
release 1.2, if another context holds the claim described below. A refused
step is dropped and its context is picked again later. Steps dropped earlier
for line and command writes are not refused, and neither is a step dropped in
stage 6 because a command is about to start.

From release 1.2 on, a refused record can be overtaken only a bounded number of
times. From the cycle in which a context's record is first refused until the
cycle in which it takes a credit, the walker sends at most one record of each
other context, counting a record in the cycle its step takes the credit. A
context whose scan ends during the wait and which takes a new scan still counts
once, and records of other walkers do not count. The dispatcher fills at most
``CTX_LIMIT`` contexts of a walker and every command takes the lowest free one,
so with ``CTX_LIMIT`` unchanged this is at most ``CTX_LIMIT`` - 1 records (31
at the reset value). A write that lowers ``CTX_LIMIT`` stops no live scan, so
after one the bound is one less than the number of contexts that hold a scan
during the wait. Releases 1.0 and 1.1 have no bound. There, with scans of
limit 0 under back-pressure and ``CTX_LIMIT`` at 6 to 16, one scan was
overtaken by up to 254 later scans.

The walker keeps the bound with a claim on the next credit. Every context
whose record is refused is marked, and while any context is marked only the
context that holds the claim may take a credit. The claim goes round the marked
contexts in context order, starting above the last holder, and moves on when
the holder's step gets through stage 6. Marked contexts other than the holder
are left out of the pick, so their steps do not use up the pick's turns, and
the pick itself is still the one-cycle round-robin described under "Walker".
Reset clears the marks and the claim.

Take a walker with ``CTX_LIMIT`` 6 whose contexts 0 to 5 each hold a scan of
limit 0, so each has only its status record to send, under back-pressure that
lets credits come back one at a time. When a credit comes back, several status
records can reach stage 6 in a row, and at most one of them gets the credit.
Say context 2 held the claim last, for its previous scan. Its new status
record is then refused, and contexts 3, 4, 5, 0 and 1 are all marked by the
time the next credits return. The credits then go out as in the table, and context 2's record
waits for five others. That is ``CTX_LIMIT`` - 1, the worst case. A new scan
that takes context 3 after credit 1 is marked when its own status record is
refused, and that record waits until context 2's has been sent.

.. list-table:: Credits returned while context 2 waits (``CTX_LIMIT`` 6)
   :header-rows: 1

   * - Credit
     - Record sent
   * - 1
     - status record of context 3
   * - 2
     - status record of context 4
   * - 3
     - status record of context 5
   * - 4
     - status record of context 0
   * - 5
     - status record of context 1
   * - 6
     - status record of context 2

The throughput limits are those of release 1.1, both measured in the workload
runs with lines returned in order 96 cycles after their requests, up to one a
cycle, and commands offered back to back. A walker needs at most 16 cycles a
visit, and the tile at most 2.0 (1.96 at release 1.1). The bound costs
throughput only where records wait for credits or for each other, so a
record-heavy run is measured before and after the change as well.

Fixed latencies
---------------

Cycles are counted on ``clk``. A transfer happens in the cycle whose rising
edge samples valid and ready both 1.

- R: a beat accepted on the AXI R channel in cycle 0 has its first half written
  into the target walker's line buffer in cycle 4, or in cycle 5 if it had to
  wait. The bound is 5 cycles.
- AR: a request that a walker drives on ``rq_valid`` in cycle 0 is shown on
  ``axi_arvalid`` by cycle 4 plus the number of cycles since its grant in which
  ``axi_arvalid`` was 1 and ``axi_arready`` was 0.

The top keeps the R bound with a single holding register in the response
router, which is the R input register itself. Two lines for one walker leave
the router at least two cycles apart. A beat whose walker was sent a line in
the previous cycle waits one cycle in that register, and ``axi_rready`` is 0 in
the cycle after such a beat is accepted, so no beat arrives while it waits. The walker
arbiter never grants one walker in two consecutive cycles, so in-order returns
do not wait.

Clocks
------

Release 2.0 is the tile's DDR5-8000 grade. That channel moves 64 GB/s, one
64-byte line every 1.0 ns, so ``clk`` runs at 1.0 GHz (1.0 ns) in ``func``
mode at both levels, in the walker and in the top. Releases 1.0 to 1.3 ran it
at 900 MHz (1.111 ns), the line rate of DDR5-7200. ``hclk`` stays at 300 MHz
(3.333 ns), asynchronous to ``clk``, and both clocks shift at 100 MHz (10 ns)
in ``shift`` mode.

What this page gives in cycles stays in cycles. The R bound of 5 cycles and
the AR bound of 4 cycles plus stalls (section "Fixed latencies"), one visit
every 16 cycles for a walker and every 2.0 cycles for the tile, and the
fairness bound (section "Result fairness") are unchanged, and so are the reset
lengths. At 1.0 GHz the tile therefore retires one visit in every 2.0 ns.

What is given in picoseconds stays in picoseconds. The neighbours' input and
output delays at the tile's pins, the clock uncertainty of 33 ps for setup and
8 ps for hold, the 5% derates and the limit of 100 ps on skew at port
registers across the hierarchy do not scale with the clock. Every port path
of the tile and of the walkers therefore has 111 ps less inside than at
900 MHz. The Floorplan and clocking page derives the budgets at 1.0 ns
(section "Release 2.0 at 1.0 GHz").

Sign-off holds every register on a port path within 5% of the period of the
mean clock arrival at each corner. That is 50 ps at 1.0 ns, where it was
55.55 ps at 900 MHz.

A layout signed off at 1.0 ns also meets 1.111 ns. Every setup slack grows by
exactly 111 ps, because the I/O delays and the uncertainty stay as they are,
and neither hold nor shift timing depends on the core period. The bounds on
the ``rst_n`` input and on the ``hclk`` crossing are one core period, so they
are tighter at 1.0 ns than at 1.111 ns. Release 2.0 therefore serves both
channel grades and replaces release 1.3.

Resets
------

Both resets are active low, asynchronous at the tile's pins, and enter through
a two-flop synchronizer of their own clock. Every reset acts synchronously.
Data registers that are read only together with a valid that is reset (the
router's line, the command beat, the hub's line and command copies, the
walker's port data) have no reset.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 16 cycles of ``clk``, and four of ``hclk`` after the third rising
       edge of ``clk``
     - Clears every walker context, the command queue, the live scan IDs, the
       arbiter, the router and the result FIFO, and restarts scan IDs at 0.
       Every line requested before it is lost, so the memory controller must be
       reset with ``rst_n``. The register file's configuration returns to its
       reset values. An AHB access that reaches the register file in this time
       ends with an ERROR response.
   * - ``hrst_n``
     - 8 cycles of ``hclk``
     - Clears the AHB-Lite slave. A handshake in flight on the crossing runs
       to its end, since the request and acknowledge are outside this reset.
       Scans go on. An
       AHB access in flight or started while the synchronized ``hrst_n`` is
       active ends with an ERROR response. An access that ends within three
       ``hclk`` edges after ``hrst_n`` falls may end OKAY.

From the third rising edge of ``clk`` at which ``rst_n`` is low until the
first rising edge after the synchronized reset ends, ``axi_arvalid``,
``axi_rready``, ``cmd_ready`` and ``res_valid`` are 0. A command may start in
the first cycle after a reset ends. An AHB access may start then too, but it
ends with ERROR for four ``hclk`` edges after ``hrst_n`` rises, and for two
``clk`` edges and then two ``hclk`` edges after ``rst_n`` rises, until the
slave sees the core domain out of reset through its synchronizer. A write that
``hrst_n`` cuts short ends with ERROR but may still have been written, so
software reads such a register back.

The AHB-Lite slave hands each access to the register file on ``clk`` through a
four-phase request and acknowledge. The slave raises a request only while it
sees the request and the synchronized acknowledge both low, and the request
falls only on its acknowledge or while the core domain is in reset. The slave
sees the core reset through a two-flop synchronizer that ``hrst_n`` does not
clear, so ``hrst_n`` never cuts a handshake short, and an access that finds
one still running waits for it with wait states, for as long as ``clk`` is
stopped. The address and data for the crossing load only as the request is
raised, and the read data registers of both sides load only on their
handshake, never in reset. While the core domain is in reset, its end of the
handshake is held idle and an access ends with the two-cycle ERROR response.
After ``hrst_n`` the slave takes accesses once its own synchronized reset has
been released for two more edges. A small
responder outside the ``hclk`` reset records an address phase that arrives
while the slave itself is held in reset and answers it with ERROR, because an
AHB-Lite slave cannot refuse an address phase.

Clock gates are opened by their domain's synchronized reset as well as by their
enable, so that a synchronous reset always reaches the flops behind them. The
three registers that carry data across the register crossing are the
exception: they have no reset, and their gates open on their load alone.

Size
----

The plan estimated the top at about 16,000 cells, and the whole tile at about
224,000 cells and 32 SRAMs. The first synthesis of the top gave 28,179 cells,
since the channel banks, the merge's slots and the command queue came to some
13,600 flops, so the line and command banks are two copies in the hub. The
figures below are those of release 2.0's closing run D (commit ff7c543): the
top synthesizes to 23,509 cells and ends at 55,267 after scan, the clock tree,
repair and the ECO, taps and fillers not counted.

.. list-table:: Synthesized top by block
   :header-rows: 1

   * - Block
     - Flops
     - Placed in
   * - result merge and result FIFO
     - 4,683
     - the hub, with the result FIFO and merge output at the west end of
       channel A
   * - dispatcher and command queue
     - 2,187
     - the hub, with the command input stage in the west margin beside W6
   * - port flops of the eight walkers
     - 1,256 (157 a walker)
     - the channel that the walker's pins face (A for W0 to W2, B for W3 to
       W5, C for W6 and W7)
   * - line copies (two)
     - 1,036
     - the hub
   * - response router
     - 524
     - the hub
   * - register file
     - 518
     - the hub
   * - read arbiter and AR queue
     - 478
     - the hub
   * - command copies (two)
     - 256
     - the hub
   * - AHB-Lite slave and reset block
     - 86
     - the hub
   * - all
     - 11,024
     - 23,509 cells after synthesis

Each walker synthesizes to 22,542 cells and ends at 32,088 routed, with four
SRAMs. The whole tile as routed therefore holds 311,971 cells (8 x 32,088 and
55,267) and 32 SRAMs, against the plan's 224,000. The routed count includes
every scan, clock-tree, hold and repair cell.

The die is 420.336 x 437.940 um, a bounding box of 184,082 um2 against the
goal of at most 186,800 um2. The eight walkers take 139,398 um2 of the L's
171,171 um2, and the channels, margins and hub the rest.
