Interface
=========

This page gives what is seen at the ports of the tile (``rse_tile``) and of the
walker partition (``rse_walker``), and the tile's registers. The node format,
the scan rules and the record layout are in :doc:`specification`.

A transfer on a valid and ready pair happens in the cycle whose rising edge
samples both at 1. All signals are active high unless the name ends in ``_n``.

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
     - core clock, 900 MHz (``func``), 100 MHz (``shift``)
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
     - chain inputs: bits ``4w+c`` for chain ``c`` of walker ``w``, bits 46:32 the
       top's ``clk`` chains, bit 47 the top's ``hclk`` chain
   * - ``scan_out``
     - out
     - 48
     - chain outputs, numbered as ``scan_in``

AXI4 read (notch edges)
~~~~~~~~~~~~~~~~~~~~~~~

Every read is a single 64-byte beat. The AR ports lie on the notch's vertical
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
     - read request valid
   * - ``axi_arready``
     - in
     - 1
     - read request ready
   * - ``axi_araddr``
     - out
     - 48
     - byte address of the line; bits 5:0 are 0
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
     - read data ready, a register (see the R rule below)
   * - ``axi_rdata``
     - in
     - 512
     - the line
   * - ``axi_rid``
     - in
     - 8
     - the ``axi_arid`` of the request
   * - ``axi_rresp``
     - in
     - 2
     - 0 (OKAY) or an error
   * - ``axi_rlast``
     - in
     - 1
     - must be 1; a beat with 0 is taken as a read error

The tile has at most one read outstanding for each ``axi_arid`` value, so 256
in all, and accepts R beats in any order. ``axi_rready`` is 0 in the cycle after
a beat is accepted whose walker was sent a line in that same cycle, so the
controller must be ready to hold a beat for one cycle. ``axi_rready`` is 1 in
every other cycle outside reset.

Scan commands (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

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
     - largest number of data records; 0 sends the status record alone

The accepted command gets the next scan ID, counting from 0 after ``rst_n``
and wrapping at 256. ``cmd_ready`` is 0 while ``CTRL.enable`` is 0, while the
command queue has no free entry, while the next scan ID still belongs to a live
scan (one whose status record has not been accepted on the result port), and
in the two cycles after each accepted command. The last rule keeps
``cmd_valid`` one gate from a flop, and costs nothing because the dispatcher
sends a command to a walker in three beats anyway.

Results (west edge)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``res_valid``
     - out
     - 1
     - record valid, from a register
   * - ``res_ready``
     - in
     - 1
     - record ready; may be 0 for any number of cycles
   * - ``res_record``
     - out
     - 192
     - data or status record (see the specification)
   * - ``res_scan_id``
     - out
     - 8
     - scan ID of the record

``res_valid``, ``res_record`` and ``res_scan_id`` hold their values until the
record is accepted.

AHB-Lite (south edge)
~~~~~~~~~~~~~~~~~~~~~

A 32-bit AHB-Lite slave on ``hclk``. It decodes ``ahb_haddr[11:0]``; the fabric
decodes the region and drives ``ahb_hsel``. Only single word transfers are
defined: an access with ``ahb_hsize`` other than 2 ends with ERROR, and burst
and protection signals are not ports.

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
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size; 2 (word) only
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
     - this slave's ready
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR (two cycles, the first with ``ahb_hreadyout`` at 0)
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

Each access crosses to ``clk`` and back, so a register access takes about ten
``hclk`` cycles of wait states.

Registers
---------

Addresses are byte offsets on ``ahb_haddr``. Addresses not listed read as 0 and
ignore writes, with an OKAY response.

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
     - tile identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``enable``: commands are accepted while 1
   * - 0x008
     - ``STATUS``
     - RO
     - 0x10000
     - bits 8:0 live scans (0 to 256), bit 16 idle (no live scan and the
       command queue empty)
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0
     - first scan that ended with reason 4 or 5 since the last clear: bit 31
       valid, bits 10:8 reason, bits 7:0 scan ID; writing 1 to bit 31 clears it
   * - 0x010
     - ``COMMANDS``
     - RO
     - 0
     - commands accepted, wrapping at 2^32
   * - 0x014
     - ``RECORDS``
     - RO
     - 0
     - data records accepted on the result port, wrapping
   * - 0x018
     - ``VISITS``
     - RO
     - 0
     - visits of all walkers, wrapping
   * - 0x020 + 4w
     - ``CTX_LIMIT[w]``
     - RW
     - 32
     - bits 5:0: contexts that the dispatcher may fill on walker ``w``
       (0 to 32; values above 32 act as 32)
   * - 0x040 + 4w
     - ``WALKER_VISITS[w]``
     - RO
     - 0
     - visits of walker ``w``, wrapping

Where requests meet:

- A write to ``ERROR`` that clears it in the same ``clk`` cycle as a new error
  is captured: the new error stays, valid.
- A counter read returns the count at the ``clk`` cycle in which the access
  reaches the register file. Increments in that cycle may or may not be seen.
- Lowering ``CTX_LIMIT[w]`` below the walker's live scans stops dispatch to it
  until enough of them end; no scan is stopped.
- Every register access during ``rst_n`` or ``hrst_n`` ends with ERROR and has
  no effect.

Order and arbitration
---------------------

- Commands are dispatched in acceptance order, each to the walker with the
  most free contexts under its ``CTX_LIMIT``; among equals the order is free.
- Read requests of different walkers are granted round-robin, never to one
  walker in two consecutive cycles. Their order on AR is the order of grant.
- Results of different scans, and of different walkers, merge round-robin;
  the order between scans is free. Records of one scan keep their order, and
  its status record is last.

Walker ports
------------

Every walker port is registered at the pin on the walker's side. The walker's
``rst_n`` is a synchronous input, driven by the top's synchronized core reset
from a flop in the channel beside the pin. It is the one input that is not
registered at the walker's pin, and it fans out inside the walker as the reset
of every flop. While it is low every walker output is 0.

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
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan enable and four chains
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
revision: the context limit is applied by the dispatcher's credits.

Walker port rules:

- Commands come as three beats in consecutive cycles, and only while the
  walker has a free context (the top counts ``cmd_free`` pulses). Each command
  takes the lowest-numbered free context.
- After reset the walker may send two records (four beats) before its first
  ``res_credit``. The two beats of a record come in consecutive cycles, and
  beats of different records never interleave.
- ``rq_want`` pulses once for each request the walker queues. The top grants
  only requests that were announced, so a grant never finds the walker's queue
  empty. If ``rq_grant`` is 1 at the port in cycle ``k``, ``rq_valid`` is 1 with
  the oldest queued request in cycle ``k+2``.
- ``rs_valid`` is never 1 in two consecutive cycles. A line with ``rs_valid``
  at the port in cycle ``k`` has its halves written into the line buffer in
  cycles ``k+2`` and ``k+3``.
- A context is released (``cmd_free``) in the cycle after its status record's
  second beat is sent.
