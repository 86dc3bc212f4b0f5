Interface
=========

The tile (``rse_tile``) takes scan commands on its west edge, returns records
on the same edge, reads tree lines from the memory controller through an AXI4
read port on the notch and has a small register file on an AHB-Lite port on
its south edge. Inside, eight walker partitions (``rse_walker``) do the
walking, and each talks to the top only through the walker port described at
the end of this page. The node format, the scan rules and the record layout
are in the tile specification, and the position of every pin group is given
in the integration notes.

A transfer on a valid and ready pair happens in the cycle whose rising edge
samples both at 1. Cycles are counted on ``clk`` unless ``hclk`` is named. All
signals are active high unless the name ends in ``_n``.

Tile ports
----------

Clocks, resets and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz (``func``), 100 MHz (``shift``)
   * - ``hclk``
     - in
     - 1
     - AHB-Lite fabric clock, 300 MHz (``func``), 100 MHz (``shift``), asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, asynchronous at the pin
   * - ``hrst_n``
     - in
     - 1
     - reset of the ``hclk`` domain, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - 1 in ``shift`` mode, 0 in ``func`` mode and during capture
   * - ``scan_in``
     - in
     - 48
     - chain inputs: bit ``4w+c`` is chain ``c`` of walker ``w``, bits 46:32
       are the ``clk`` chains of the top and bit 47 is its ``hclk`` chain
   * - ``scan_out``
     - out
     - 48
     - chain outputs, numbered as ``scan_in``, 0 while ``scan_en`` is 0

AXI4 read (notch edges)
~~~~~~~~~~~~~~~~~~~~~~~

Every read is a single 64-byte beat. The AR ports lie on the vertical notch
edge and the R ports on its horizontal edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axi_arvalid``
     - out
     - 1
     - read request valid, a register
   * - ``axi_arready``
     - in
     - 1
     - read request ready
   * - ``axi_araddr``
     - out
     - 48
     - byte address of the line, bits 5:0 always 0
   * - ``axi_arid``
     - out
     - 8
     - bits 7:5 walker, bits 4:0 context
   * - ``axi_arlen``
     - out
     - 8
     - always 0 (one beat)
   * - ``axi_arsize``
     - out
     - 3
     - always 6 (64 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axi_rvalid``
     - in
     - 1
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - read data ready, a register
   * - ``axi_rdata``
     - in
     - 512
     - the line, bit ``i`` of the line on ``axi_rdata[i]``
   * - ``axi_rid``
     - in
     - 8
     - the ``axi_arid`` of the request
   * - ``axi_rresp``
     - in
     - 2
     - 0 (OKAY), any other value is a read error
   * - ``axi_rlast``
     - in
     - 1
     - must be 1, a beat with 0 is taken as a read error

The tile has at most one read outstanding for each ``axi_arid`` value, so at
most 256 in all, and it accepts R beats in any order. A request stays on the AR
ports unchanged until it is accepted. ``axi_rready`` is 1 in every cycle
outside reset except the one after a beat that had to wait (see "Where requests
meet" below).

Scan commands (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

The command pins lie on the west edge beside the top row of walkers (W6),
next to the command input register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cmd_valid``
     - in
     - 1
     - command valid
   * - ``cmd_ready``
     - out
     - 1
     - command ready, a register
   * - ``cmd_lower``
     - in
     - 128
     - lower bound, inclusive
   * - ``cmd_upper``
     - in
     - 128
     - upper bound, inclusive
   * - ``cmd_root``
     - in
     - 48
     - byte address of the root node's line
   * - ``cmd_limit``
     - in
     - 16
     - largest number of data records, 0 sends the status record alone

Each accepted command gets the next scan ID, counting from 0 after ``rst_n``
and wrapping at 256. A scan is live from its acceptance until its status record
is accepted on the result port. ``cmd_ready`` is 0 while ``CTRL.enable`` is 0,
while four accepted commands wait for dispatch, while the next scan ID still
belongs to a live scan, and in the two cycles after each accepted command. The
last rule lets ``cmd_ready`` come from settled registers alone and costs no
rate, because a command takes three cycles to reach its walker anyway. The
host may take an offered command back before it is accepted.

Results (west edge)
~~~~~~~~~~~~~~~~~~~

The result pins lie on the west edge beside the lowest channel, next to the
result FIFO.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``res_valid``
     - out
     - 1
     - record valid, a register
   * - ``res_ready``
     - in
     - 1
     - record ready, may stay 0 for any number of cycles
   * - ``res_record``
     - out
     - 192
     - data or status record (see the tile specification, "Scans")
   * - ``res_scan_id``
     - out
     - 8
     - scan ID of the record

``res_valid``, ``res_record`` and ``res_scan_id`` hold their values until the
record is accepted. Note that the command port depends on the result port: a
host that holds ``res_ready`` at 0 until its next command is accepted can
deadlock the tile, because scans stay live until their status records are
taken.

AHB-Lite (south edge)
~~~~~~~~~~~~~~~~~~~~~

The slave runs on ``hclk`` and decodes ``ahb_haddr[11:2]``. The fabric decodes
the 4 KiB region of the tile and drives ``ahb_hsel``. Only word transfers are
defined, and burst and protection signals are not ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3 (SEQ is served as NONSEQ)
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size, 2 (word) only
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - bus ready, from the slave of the previous data phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - ready of this slave
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR (two cycles, the first with ``ahb_hreadyout`` at 0)
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

Each access crosses to ``clk`` through a four-phase request and acknowledge and
back. At 1.0 GHz and 300 MHz a read takes six or seven ``hclk`` wait states and
a write one more, as at 900 MHz. The core side of each half of the handshake
(two synchronizer stages and the access or the release) takes up to three
``clk`` cycles, which is 3.0 ns at 1.0 GHz and 3.333 ns at 900 MHz, within one
``hclk`` period either way, so the count does not change with the grade. The
held address and data reach the other domain within one core period, as the
constraints bound them, and stay stable until the acknowledge falls. An access
with ``ahb_hsize`` other than 2 ends with ERROR and has no effect. IDLE and BUSY transfers get a zero-wait OKAY.

Registers
---------

Addresses are byte offsets on ``ahb_haddr``. Addresses not listed (0x01C among
them) read as 0 and ignore writes, with an OKAY response. Bits outside a
register's fields read as 0 and ignore writes. Writes to read-only registers
are ignored with OKAY. All registers live in the ``clk`` domain, so
``rst_n`` sets them to their reset values and ``hrst_n`` alone keeps them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52534501
     - bits 31:0 tile identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``enable``, commands are accepted while 1
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00010000
     - bits 8:0 live scans (0 to 256), bit 16 idle (no live scan, the
       command queue empty and no command being taken)
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0x00000000
     - first scan whose status record with reason 4 or 5 was accepted on the
       result port since the last clear: bit 31 valid, bits 10:8 reason, bits
       7:0 scan ID. Writing 1 to bit 31 sets the whole register to 0, and
       the other bits ignore writes.
   * - 0x010
     - ``COMMANDS``
     - RO
     - 0x00000000
     - commands accepted, wrapping at 2^32
   * - 0x014
     - ``RECORDS``
     - RO
     - 0x00000000
     - data records accepted on the result port, wrapping
   * - 0x018
     - ``VISITS``
     - RO
     - 0x00000000
     - visits of all walkers, wrapping
   * - 0x020 + 4w
     - ``CTX_LIMIT[w]``
     - RW
     - 0x00000020
     - bits 5:0 contexts that the dispatcher may fill on walker ``w``
       (0 to 63, values above 32 act as 32 and read back as written)
   * - 0x040 + 4w
     - ``WALKER_VISITS[w]``
     - RO
     - 0x00000000
     - visits of walker ``w``, wrapping

``STATUS``, ``COMMANDS`` and ``RECORDS`` show an accepted command or record
from the second cycle after its acceptance, so queued commands count as live
scans. ``ERROR`` takes a status record in the cycle after its acceptance.
``VISITS`` shows a visit one cycle later than ``WALKER_VISITS``. A visit is
counted when the walker retires its step on the visit's node line, which can
wait for a result credit, so the visits of a scan are counted by the time its
status record is accepted.

Dispatch
--------

Commands leave the queue in acceptance order. Each goes as three beats to the
walker with the most free contexts under its ``CTX_LIMIT``, and a walker with
no free context under its limit gets none. A command with ``limit`` 0 or with
``lower > upper`` also takes a context until its status record is sent. A
scan's context is free for every command accepted after its status record is
accepted on the result port, and can be free earlier, once its walker has sent
that record.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register,
port or resource. "Free" means that the order or outcome is not defined and no
check may rely on it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AHB write of 1 to ``ERROR[31]`` in the ``clk`` cycle in which a status
       record with reason 4 or 5 is taken, or in the cycle after it
     - The new error is captured and ``ERROR`` stays valid with its reason and
       scan ID.
   * - Status record with reason 4 or 5 taken while ``ERROR`` is valid
     - Ignored. The first error stays until it is cleared.
   * - Write of 0 to ``CTRL.enable`` while commands are offered
     - No command is accepted after the OKAY of the write. Commands accepted
       before it run, and so do the commands in the queue. The last command
       can be accepted in the cycle after the register file carries out the
       write.
   * - Write lowering ``CTX_LIMIT[w]`` while commands are dispatched
     - The new limit applies to each dispatch after the OKAY of the write. A
       command already sent to walker ``w`` runs, and no live scan is stopped.
       Walker ``w`` then gets no command until its live scans fall below the
       limit.
   * - Several walkers with equally many free contexts
     - Free which of them gets the command (the RTL takes the lowest-numbered).
   * - Read of a counter while it increments
     - All 32 bits come from one ``clk`` edge, the one at which the access
       reaches the register file. Which edge that is within the wait states
       is free, and an increment at that same edge is not included.
   * - Two walkers' complete records in one cycle at the merge
     - One record a cycle merges, round-robin over the walkers that hold one,
       starting after the walker merged last. The other waits in a slot of its
       walker and nothing is lost. The order between scans is free, the order
       within a scan is kept and its status record is last.
   * - Two walkers' read requests in one cycle at the arbiter
     - One walker a cycle is granted, round-robin, never the walker granted in
       the cycle before. The other waits. AR carries the requests in grant
       order, so the order between walkers is free. The requests of one walker
       keep their order.
   * - ``axi_arready`` held at 0
     - Granted requests queue in the top (room for six). Grants stop while
       six are in flight, and nothing is lost.
   * - Command offered while the next scan ID is still live
     - ``cmd_ready`` stays 0 until the status record of that scan has been
       accepted on the result port. It rises in the fourth cycle after that
       acceptance unless another rule holds it at 0. No ID is skipped.
   * - Command accepted in the cycle a status record is accepted
     - Both are counted, and the live count is unchanged.
   * - ``res_ready`` held at 0
     - Records wait in the four-entry result FIFO and in the two slots of
       each walker, then the walkers stall. Scans stay live, so ``cmd_ready``
       falls once the queue is full or every ID is live. Nothing is lost.
   * - R beats for one walker in consecutive cycles
     - The second beat waits one cycle in the R input register, and
       ``axi_rready`` is 0 in the cycle after it is accepted. The two lines
       reach the walker two cycles apart. A third beat for the same walker
       right after waits in the same way. Beats for different walkers pass one
       a cycle.
   * - R beats in another order than their requests
     - Accepted in any order, because each ``axi_rid`` names its context.
   * - Register access while the ``clk`` domain is in reset
     - ERROR with no effect.
   * - Register access while ``clk`` is stopped outside reset
     - Wait states until ``clk`` runs again. The slave has no time-out.
   * - ``rst_n`` alone
     - All scans are dropped, the registers return to their reset values and
       scan IDs restart at 0. Lines requested before the reset must not come
       back after it, so the memory controller is reset with ``rst_n``. Free
       whether an AHB access in flight ends with ERROR or, if the register file
       carried it out before the reset, with OKAY. Either way the reset leaves
       the register at its reset value. An access whose address phase comes
       before the end of the core reset has crossed to ``hclk`` ends with
       ERROR (two ``clk`` edges and then two ``hclk`` edges after ``rst_n``
       rises).
   * - ``hrst_n`` alone
     - Scans go on and the registers keep their values. An AHB access in
       flight ends with ERROR, and on the ``clk`` side its handshake runs to
       its end, so a later access waits for it, with ``clk`` stopped until
       ``clk`` runs again. An access that ends within three ``hclk`` edges
       after ``hrst_n`` falls may end OKAY. Free whether a write cut short in
       this way has taken effect, so software must read the register back.
       Address phases at the first four ``hclk`` edges after ``hrst_n`` rises
       end with ERROR (two for the pin synchronizer, two for the crossing).
   * - ``rst_n`` and ``hrst_n`` together
     - As ``rst_n`` alone, and the AHB-Lite slave starts idle.

Walker port
-----------

Every walker is placed R0, with all its signal pins on its north edge, so
each walker's pins face the channel above it. All walker inputs and outputs
are registered at the walker pins, except ``rst_n``. It is a synchronous
reset, active low, driven by the synchronized core reset of the top through
two flops, the last of them in the channel beside the pin, and it fans out
inside the walker as the reset of all its flops. While
it is low all walker outputs are 0.

At the top, the strobes (``rst_n``, ``cmd_valid``, ``rs_valid``,
``res_credit``, ``rq_grant``) and every walker output end in a flop in the
channel beside the pin. The data inputs ``cmd_data``, ``rs_ctx``, ``rs_err``
and ``rs_data`` come from one of two copies in the hub, one for walkers 0 to 2
and one for walkers 3 to 7, over repeated nets that every walker of that side
shares. They hold a beat or a line only in the cycle in which ``cmd_valid`` or
``rs_valid`` is 1 at the pin, may carry another walker's beat or line in any
other cycle, and the walker samples them only with that valid.

.. list-table:: Walker port budgets (outside the walker, from its mean register clock)
   :header-rows: 1

   * - Ports
     - Input max / min
     - Output max / min
     - Source at the top
   * - strobes and outputs
     - 130 / 0 ps
     - 70 / -40 ps
     - flop in the channel beside the pin
   * - ``cmd_data``, ``rs_ctx``, ``rs_err``, ``rs_data``
     - 800 / 0 ps
     - none
     - line or command copy in the hub

The derivation of both rows is kept with the constraints.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs
   * - ``cmd_valid``
     - in
     - 1
     - one command beat
   * - ``cmd_data``
     - in
     - 128
     - beat 0 ``lower``, beat 1 ``upper``, beat 2 ``{scan_id[7:0], limit[15:0], root[47:0]}`` in bits 71:0
   * - ``cmd_free``
     - out
     - 1
     - one pulse each time a context is released
   * - ``res_valid``
     - out
     - 1
     - one result beat
   * - ``res_data``
     - out
     - 100
     - beat 0 ``record[99:0]``, beat 1 ``{scan_id[7:0], record[191:100]}``
   * - ``res_credit``
     - in
     - 1
     - one pulse each time the top frees room for one record
   * - ``rq_want``
     - out
     - 1
     - one pulse for each read request queued in the walker
   * - ``rq_grant``
     - in
     - 1
     - one pulse for each request the walker may send
   * - ``rq_valid``
     - out
     - 1
     - a read request
   * - ``rq_ctx``
     - out
     - 5
     - its context
   * - ``rq_addr``
     - out
     - 42
     - its line address (byte address bits 47:6)
   * - ``rs_valid``
     - in
     - 1
     - a returned line
   * - ``rs_ctx``
     - in
     - 5
     - its context
   * - ``rs_err``
     - in
     - 1
     - the read failed
   * - ``rs_data``
     - in
     - 512
     - the line
   * - ``sts_visit``
     - out
     - 1
     - one pulse for each visit

The ``cfg_`` prefix is kept for walker configuration and has no port in this
revision. The dispatcher applies the context limit with its credits.

.. list-table:: Walker port rules
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Rule
   * - ``cmd_valid``
     - A command comes as three beats in consecutive cycles, and only while the
       walker has a free context (the top counts ``cmd_free`` pulses). Each
       command takes the lowest-numbered free context.
   * - ``cmd_free``
     - Pulses in the cycle after the second beat of the status record of the
       context is sent.
   * - ``res_valid``
     - After reset the walker may send two records (four beats) before its
       first ``res_credit``. The two beats of a record come in consecutive
       cycles, and beats of different records never interleave. From release
       1.2, while a record that was refused a credit waits, the walker sends
       at most one record of each other context, so at most ``CTX_LIMIT`` - 1
       while the limit is unchanged. The counting rule is in the tile
       specification, "Result fairness".
   * - ``rq_want``, ``rq_grant``
     - ``rq_want`` pulses once for each request the walker queues. The top
       grants only announced requests, so a grant always finds a request
       queued, and it grants no walker in two consecutive cycles.
   * - ``rq_valid``
     - If ``rq_grant`` is 1 at the pin in cycle ``k``, ``rq_valid`` is 1 with
       the oldest queued request in cycle ``k+2``.
   * - ``rs_valid``
     - Never 1 in two consecutive cycles. A line with ``rs_valid`` at the pin
       in cycle ``k`` has its halves written into the line buffer in cycles
       ``k+2`` and ``k+3``.
   * - all inputs
     - The walker has no ready signal. A command beat, a line, a grant and a
       credit can arrive in the same cycle, and each is taken.
