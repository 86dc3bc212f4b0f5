Release 1.2 bench
=================

Release 1.2 bounds how long a walker record can wait for a result credit.
While a context holds a record that was refused a credit and has not yet been
sent, the walker sends at most one record of each other active context. The
bench checks this in two ways. Two monitors sit inside every walker and judge
the bound and the round-robin pick on the pipeline's own signals, and new
walker runs measure at the ports how far a scan can be overtaken and what the
bound costs in throughput.

The changes to the locked bench are in ``eco/bench.patch``, which the make
rule ``eco-sources`` applies after the RTL patch. The monitors and this page
are new files in ``eco/tb/``, and the two new cases are written into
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
folder instead of one under ``tests/cases/``. Every existing run prints the
same lines as before.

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

The frozen RTL also breaks the bound in the existing ``credit`` run (82
records of other contexts), which is the weakness that release 1.2 removes.

The pick monitor passes in every walker run on both RTLs and in every tile
run on the patched RTL, with at most 31 picks of other contexts during one wait. A copy of the patched walker
with bit 1 of the round-robin mask set after every pick above the pointer
(the surviving pick-order mutant of release 1.1) keeps the credit bound but
fails the pick monitor in 8 of the 11 walker runs, all but the three ``fair``
runs, with up to 61 picks of other contexts during one wait. That mutant is
therefore caught wherever the monitors run, and need not be recorded as
equivalent.
