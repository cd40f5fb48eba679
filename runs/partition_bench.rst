Partition bench
===============

Until release 1.1's sign-off (run R2), the only bench drove ``srb_top``, and the partition
was tested where it stands as ``dut.u_part0``. The sign-off command lets no bench reach
inside ``dut``, so nothing checked the partition's rules at its own ports, and two
partition mutants survived that only those ports show: ``u_lookup.host_select_q`` stuck
at 0 in ``u_lookup.busy`` (``idle`` rises in the same cycle as a grid read's
``cfg_done``) and ``u_reset_sync.stage1_q`` stuck at 1 (the partition takes an input one
edge early after a reset).

We made the partition interface note exact about ``idle`` and the reset release, and
added a bench of the partition alone, ``tb/srb_part_tb.sv`` in the release 1.1 patch,
with the same model. It is an extra bench of ``signoff/srb_part_eco.toml``, so it counts
for coverage and mutants but not at a release. The verification plan (Partition bench)
lists its runs and checks.

Run B1
------

``make test-model test-function THREADS=4`` on the working tree that became the commit
adding the bench, with signoff 1.6d. The partition's function run:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 82 s
   PASS  bench        13 of 13 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 276 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 6 (all): .../srb_correct.v:36: u_correct.done_q is never reset
           note: survivor 9 (all): .../srb_hist_ram.v:14: '~test_mode' stuck at 1, in the logic of u_hist.g_window[0].u_ram.read_access
           note: survivor 18 (all): .../srb_pair_stage.v:44: u_pair.first_scatter_q is never reset
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

   10,all,caught,"srb_part_tb.test=reset,seed=5",...srb_reset_sync.v:12: u_reset_sync.stage1_q stuck at 1
   103,control,caught,"srb_part_tb.test=config,seed=1",...srb_grid_lookup.v:271: u_lookup.host_select_q stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - Partition, release 1.1
     - R2 (top's bench)
     - B1 (with the partition bench)
   * - Mutants caught, all
     - 26 of 30
     - 27 of 30
   * - Mutants caught, control
     - 19 of 20
     - 20 of 20
   * - Lines and branches covered
     - 100% and 99.3%
     - 100% and 99.3%

The draws are the same, since the RTL did not change. The three survivors left are those
the verification plan answers: a register reloaded at every edge during the reset, one
loaded by each pair before it is used, and a term seen only with ``test_mode`` high.

Each check of the bench was seen to fail on a broken scratch copy of the release 1.1 RTL
outside the repository, with seeds 1 and 2 of every test:

.. list-table::
   :header-rows: 1

   * - Broken RTL
     - Result
   * - ``host_select_q`` left out of ``u_lookup.busy``
     - ``test=config`` and ``test=reset`` fail: ``idle`` high with an access in flight
   * - ``stage1_q`` stuck at 1
     - ``test=reset`` fails: completions for inputs offered at the second edge
   * - Release 1.0's rule (mixed pairs rejected)
     - Every test fails on ``retire_counted``
   * - Photopeak low edge off by one
     - Every test fails on ``retire_counted`` or the drained counts
   * - Axial limit compared with ``<``
     - ``config``, ``windows`` and ``traffic`` fail
   * - ``idle`` gated by ``drain_valid``
     - Every test fails: an output changed between clock edges
   * - A grid write disturbing ``cfg_rdata``
     - ``config`` and ``traffic`` fail the hold of ``cfg_rdata``

The bench also found two gaps in the specification, now closed there (Partition
pipeline): a preload takes eight cycles when a pair's update takes the pipe first, where
seven were given, and no latency was given for the other accesses, which take two.

Run B2
------

The ECO partition's whole sign-off, ``signoff run signoff/srb_part_eco.toml -j 8``, on R2's
build at commit 1c94cfc after ``make eco-src`` (the ECO's stamps hash the patched RTL
alone, so nothing was built again), in 10 min 41 s with signoff 1.6d:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 109 s
   PASS  gatesim      20 of 20 items passed, 271 s
   PASS  mutants      2 of 2 items passed, 588 s
   OPEN  drc          3 of 4 items passed, 637 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN srb_part_eco (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults

The verdict is R2's, open on the ``tool:`` row TM2.c alone, with the mutants of B1 (27 of
30 and 20 of 20) and every recorded figure within its bounds. The command runs extra
benches only under coverage and mutants, so ``bench`` and ``gatesim`` still run the
design's own bench alone.

Not exercised by the bench: preloads during drain sweeps, ``test_mode`` or ``scan_en``
high, resets shorter than 16 cycles, and ``scan_out``.
