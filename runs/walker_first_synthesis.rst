Walker: first synthesis and the context count
=============================================

The first synthesis of the walker at ``NCTX`` = 32 (SS Liberty, 1.111 ns,
default register policy) gave 22,439 cells and 7,752 flops, against an
estimate of 26,000 cells. The count is below the estimate at the largest
allowed ``NCTX``, so ``NCTX`` stays at 32 and nothing is added. The top, with
the walkers as black boxes, gave 22,339 cells and 13,555 registers, above its
estimate of 16,000 to 20,000 because of its channel banks and result slots
(about 6,300 flops between them). Both are under their ceilings (52,000 and
32,000).

The raw report, with ideal clocks and unbuffered fan-out, missed by 136 ps.
The worst paths were the round-robin mask of the context pick, the record
write bus from the command beat (108 nets with 32 loads each), the group
select of the successor search and the line-arrived flags. The fix built the
next mask from the requests beside the pick, copied the record bus for each
group of eight contexts, moved to one-hot write and allocation vectors, and
registered each 16-bit group's bit count with the line.

.. list-table::
   :header-rows: 1

   * - Synthesis, registers kept
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Registers
   * - before the fixes
     - -146
     - -261,984
     - 22,727
     - 7,924
   * - after the fixes
     - -93
     - -5,026
     - 22,835
     - 8,108
   * - after the flop cut below
     - -82
     - -2,924
     - 22,401
     - 7,848

With every register kept, the walker then had 8,108 flops, and four chains of
at most 2,000 hold 8,000. The walker bench had also found commands landing in
a context that the top did not yet know was free. The fix releases a context
one cycle after its ``cmd_free`` pulse. The flop count came down to 7,848 by
sharing the parent stacks' input flops and removing duplicate lower-bound and
value registers. Behaviour was unchanged and every bench run passed.
