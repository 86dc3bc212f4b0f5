Release 1.2 bench
=================

Release 1.2 bounds how long a walker record can wait for a result credit.
While a context holds a record that was refused a credit and has not yet been
sent, the walker sends at most one record of each other active context. The
bench checks this in two ways. Two monitors sit inside every walker and judge
the bound and the round-robin pick on the pipeline's own signals. At the
ports, the walker bench checks the bound after every stall of the result
credits, and new walker runs measure how far a scan can be overtaken and what
the bound costs in throughput.

The changes to the locked bench are in ``eco/bench.patch``, which the make
rule ``eco-sources`` applies after the RTL patch. The monitors and this page
are new files in ``eco/tb/``, and the three new cases are written into
``eco/cases/`` by ``eco/make_fair_case.py``.

Monitors
--------

Both monitors are attached with ``bind``, so they sit in every instance of
their module: one walker in the walker bench and all eight in the tile bench.
They judge only after a reset of at least 8 cycles in a row, so a random start
cannot trip them, and they start again after every reset.

.. list-table::
   :header-rows: 1

   * - File
     - Bound to
     - Error when
     - Prints at the end
   * - ``rse_tb_credit_bound.sv``
     - ``rse_walker_pipe``
     - a context sends a second record while another context waits with a
       refused record
     - ``CREDIT BOUND max_other_records=N``, with the number of violations,
       refusals and the waits that met a command start, a line write or a
       reset
   * - ``rse_tb_pick_order.sv``
     - ``rse_walker_sched``
     - a context is picked twice while another context requested at every
       pick and was not picked
     - ``PICK ORDER most_passes=N``, the most picks of other contexts during
       one wait, with the number of violations

A refusal is a record-making step in stage 6 (``s6_emits``) that is dropped
(``kill6``) while no command is about to start. That covers both a missing
credit and a record in stage 7 sending its second beat. A drop for a command
start (``command_start_soon``) is not a refusal, and the waiting context keeps
waiting. A record is sent when ``s6_emits`` is set and ``kill6`` is not.

The pick monitor looks only at cycles with a pick, because the round-robin
pointer moves only then. A wait ends when the context is picked or when
another context is picked while it does not request. Requests drop for every
node step in the cycles when no node step fits the pipeline, so a wait
counted in cycles would end too often to see anything. Both monitors report
the first ten violations with ``$error`` and count the rest.

The simulator and Verilator both accept the binds. Sign-off's design check,
however, counts a ``bind`` as the bench reaching inside the design, so the
monitors cannot be in the bench's own file list. They can run in sign-off as
an extra bench of the same top (``[[extra_bench]]``), which coverage and
mutants use but a release run does not. The port checks of the ``fair`` runs
do not need them. Note that Verilator stops at the first ``$error``, so a
failing run there prints no figures.

Walker bench
------------

Two plusargs are new. ``+ctx_limit=N`` (default 32) keeps at most ``N`` scans
live, so the walker uses contexts 0 to ``N-1``. A ``+case`` value with a slash
is taken as the case folder itself, so ``+case=eco/cases/fair`` reads that
folder instead of one under ``tests/cases/``. Every existing run but ``credit``
prints the same lines as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - What it checks
   * - ``fair``
     - ``+test=fair +case=eco/cases/fair +ctx_limit=N`` with ``N`` of 6, 16
       and 32
     - limit-0 scans sent back to back while credits come back at 3% a cycle;
       prints ``FIGURE most_overtaken`` and fails above ``2 * (N - 1)``
   * - ``claims``
     - ``+test=claims +case=medium``
     - line-reading scans at 5% credits, so refused records meet line writes
       and command starts, then two resets that land while the walker holds
       no credit and at least 8 scans are live, then a clean round under the
       same back-pressure
   * - ``records``
     - ``+test=records +case=eco/cases/records``
     - the workload run on a record-heavy case with credits returned at once;
       prints ``FIGURE cycles_per_visit``
   * - ``batches``
     - ``+test=batches +case=eco/cases/batches +ctx_limit=15``
     - batches of 15 scans that each start with no scan live. Order batches
       check the pick order and print ``FIGURE batch_overtaken``, and claim
       batches make the claim go round while contexts 0 to 5 are not marked

For every scan the bench counts the scans that started after it and sent
their status record before it. A scan of limit 0 makes exactly one record, so
every scan of the ``fair`` case costs the walker the same and the count shows
the credit order alone. We expect at most ``N - 1`` later scans to pass a scan
before its step first reaches stage 6, since the pick takes every other
context at most once before it, and at most ``N - 1`` more once it has been
refused. That is an argument and not a proof, because a drop for a command
start sends the step round again. Such drops are rare in these runs (10 to 32
record steps a run, counted by the credit monitor), and the patched walker
stays at or below ``N - 1``.

The ``credit`` run of the locked bench now has a credit stall every 10,000
cycles, and the claim batches of ``batches`` have one every 4,000 cycles. In a
stall the bench returns no credit and sends no command, and the stall ends
3,000 cycles after the walker has used its last credit. That is long enough for
every live scan to reach its next record, so each scan whose next record is a
data record has been refused by then. A status record is not picked without a
credit, so those scans are left out. From the end of the stall, every refused
context must send its record before any other context sends a second one, which
is the bound of the specification as the ports show it. The bench checks this
on every record. We compared the contexts that the bench counted as refused
with the claim block's marks at the end of each of the 78 stalls of ``credit``
and ``batches`` (seeds 1 to 6), with a probe outside the project, and every one
was marked.

In ``batches`` the bench sends a batch only when no scan is live, so it fills
contexts 0 to 14 in order. An order batch runs the same exact scan in every
context at full rate. It reads 31 lines down a path that branches at every byte
before its one record. The scans start three cycles apart, their lines come
back after the same latency, and the round-robin pick takes the ready contexts
in turn, so each scan should read its leaf line in about the order in which it
started. For each scan the bench counts the later scans of its batch that read
their leaf first, prints the largest count and fails above half the batch (7).
Records are left out, because the claim orders them. Like the bound of
``fair``, this limit is an argument and not a proof. The real RTL and release
1.1 both give 1, with seeds 1 to 6.

A claim batch runs that scan in contexts 0 to 5, which then make no record for
about 3,000 cycles. Contexts 6 to 13 scan upwards from the branch at byte 8,
whose first record is 19 reads down, and context 14 scans a range of a Node256,
with a record every three reads. The batch opens with 2,700 cycles without a
credit. Context 14 uses the walker's credits and is refused first, so it holds
the claim, and contexts 6 to 13 are refused as they reach their first record.
When the first credit comes back, context 14 sends and the claim wraps round to
context 6, while contexts 0 to 5 are still on their way down. The bound is not
checked after this opening stall, because those contexts are not refused yet.
The batch then runs at 3% credits.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Scans
     - Records
     - Visits
     - Contents
   * - ``fair``
     - 480
     - 480
     - 0
     - limit 0 over a tree of 8 keys, so no line is read
   * - ``records``
     - 420
     - 1,320
     - 1,492
     - 360 scans whose root is a leaf (one visit, a data record and a status
       record) and 60 short ranges under a Node256 of 200 leaves
   * - ``batches``
     - 60
     - 302
     - 1,346
     - two order batches and two claim batches of 15 scans, over a path of 16
       keys that branches at every byte and a Node256 of 200 leaves

The ``walker`` case of the workload run makes 0.34 records a visit and the
``records`` case 0.88.

Results
-------

Frozen is the release 1.1 RTL under the patched bench, patched is the RTL
after ``eco/rse_walker_claim.patch`` (the version whose SHA-256 starts with
``94a0e37c``). Both ran in the simulator with the monitors bound, seed 1.
The patched runs gave the same figures in Verilator. On the patched RTL,
``fair`` and ``claims`` also pass with seeds 2 to 6, and ``fair`` gives the
same figures with them.

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen
     - Patched
   * - ``fair``, 6 contexts
     - FAIL: overtaken by 60, monitor 64 (1,562 violations)
     - pass: overtaken by 5, monitor 5
   * - ``fair``, 16 contexts
     - FAIL: overtaken by 94, monitor 107 (2,965 violations)
     - pass: overtaken by 8, monitor 15
   * - ``fair``, 32 contexts
     - FAIL: overtaken by 116, monitor 143 (4,962 violations)
     - pass: overtaken by 24, monitor 31
   * - ``claims``
     - ports pass, monitor 72 (581 violations)
     - pass, monitor 31
   * - ``records``, cycles per visit
     - 10.57 (15,773 cycles, monitor 88 with 275 violations)
     - 13.65 (20,367 cycles, monitor 29)
   * - ``credit``, with the stalls
     - FAIL: bound broken after a stall (first at cycle 17,755), monitor 86
       (644 violations)
     - pass: 9 stalls, 121,911 cycles, monitor 30
   * - ``batches``
     - ports pass, leaf order 1, monitor 25 (60 violations). With seed 4 the
       bound breaks after a stall
     - pass: leaf order 1, 43,127 cycles, monitor 13
   * - walker ``workload``, cycles per visit
     - 8.32 (38,676 cycles)
     - 8.67 (40,289 cycles)
   * - tile ``workload``, cycles per visit
     - 1.96 (62,213 cycles)
     - 1.96 (62,030 cycles)

On the patched walker the ``claims`` run's waiting records met 37 command
starts, 1,835 line writes and 2 resets, and the walker went on to finish every
scan with the right records. The record-heavy run loses most to the bound,
since a returned credit can sit unused while the claim goes round the refused
contexts, and it stays inside the walker's limit of 16 cycles a visit. Every
tile run of the design's list passes on the patched RTL with both monitors in
all eight walkers, and the largest figure there is 30 records in the
``backpressure`` run.

The frozen RTL also breaks the bound in the ``credit`` run (82 records of
other contexts without the stalls, 86 with them), which is the weakness that
release 1.2 removes.

The pick monitor passes in every walker run on both RTLs and in every tile
run on the patched RTL, with at most 31 picks of other contexts during one
wait.

Surviving mutants
-----------------

Sign-off's first mutant check of the patched walker left four survivors. The
check builds one flattened copy of the walker with every mutant behind a
switch, and it drops assertions. The monitors' binds find no module in that
copy, so neither they nor the claim block's own assertions take part, and a
mutant is caught only if the walker's ports show it. The monitors did catch
all three of the new survivors in the simulator, which is why the ``credit``
stalls and the ``batches`` run now check at the ports.

We built mutants 7, 11 and 102 by hand as copies of the patched RTL and ran
every walker run on them, in the simulator and in Verilator with assertions
off, as sign-off does. Without the monitors each copy fails only the runs
named below, at the same cycle in both simulators, and the real RTL passes all
twelve runs in both.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Test that catches it, or why none can
   * - 7, bit 13 of the claim's search for the lowest marked context
       (``u_claim.u_all``) held at 0 after its span-4 step
     - When the claim wraps round to the lowest marked context, that context
       is 5 to 12, none below it is marked and context 13 is marked (or 21
       or 29 with a gap below), the claim goes to the OR of the two numbers.
       For 6 and 13 that is context 15, which may hold no scan, and then no
       record is ever sent again.
     - ``batches``. Its first claim batch wraps from context 14 to context
       6 with contexts 6 to 13 marked and context 15 idle, so the walker
       stops sending and the bench fails after 20,000 cycles without a
       record (cycle 26,407).
   * - 11, bit 1 of the pick's next round-robin mask inverted
     - After a pick of any context above 0, context 1 goes ahead of its turn
       and the sweep starts again above it. After a pick of context 0,
       context 1 is passed over. The round-robin pick of the specification
       ("Walker") no longer holds, so the mutant is not equivalent.
     - ``batches``. In an order batch the scan of context 0 reads its leaf
       after all 14 later scans, against at most 7 allowed and 1 on the real
       RTL. The pick monitor also fails in 8 of the other 11 runs, with up
       to 60 picks of other contexts during one wait.
   * - 24, ``next_push`` set for a node line with a read error
     - As in release 1.1. The mutant sits on line 634 of the patched
       pipeline and on line 616 before the patch.
     - None. The Testbenches page explains why, under "Surviving walker
       mutants".
   * - 102, ``!s6_emits`` held at 1 in the claim's pass condition
     - A step of the holder that is refused for want of a credit counts as
       passing, so the claim moves on while the holder still waits, and the
       holder waits a whole round more.
     - ``credit`` and ``batches``. After a stall, another context sends a
       second record while a refused context still waits (cycle 17,670 of
       ``credit`` and 13,711 of ``batches``). The credit-bound monitor
       counts 1,210 violations in the old ``credit`` run and 3,323 in
       ``claims``.

Sign-off's mutant check on the changed bench then caught 29 of the 30 drawn
mutants and all 20 control mutants, by the walker bench alone. Mutant 24 is
the one survivor, and one mutant of each draw was proved equivalent.
