Stand-alone hand-off SDC on release 1.0's databases
====================================================

The SDC that ``make handoff`` used to deliver were copies of ``constraints/*.sdc``, which source
the sign-off command's helper and count every port budget from ``at_mean_arrival``. Chip
integration has no helper, so the hand-off now writes one SDC per level, mode and corner with
the helper's result as numbers (``flow/handoff/sdc.tcl``), and ``make handoff-sdc-compare``
times both forms in sign-off's own sessions. The offsets and what they assume are in the
integration notes (Hand-off SDC).

We ran both at commit 6e57c13 with ``THREADS=3``, in a build folder of their own, on the final
databases and sign-off outputs of run S7, which stayed read-only::

    make handoff HANDOFF_FROM_srb_part=S7/srb_part HANDOFF_FROM_srb_top=S7/srb_top \
        HANDOFF_SIGNOFF=S7/signoff HANDOFF_RECORDED_BUILD=S7
    make handoff-sdc-compare (same variables)

where ``S7`` is that run's build folder. The whole hand-off took 4 min 31 s from an empty
folder (each SDC session 13 to 17 s), the comparison 3 min 41 s.

Comparison
----------

The helper chose in every session the register that sign-off's own run had recorded as the
nearest to the mean. The largest difference is the rounding of the offsets to 1 fs::

    # srb_top func slow
    sign-off session: .../signoff/srb_top/timing/func/slow_1p08V_125C
    constraints: constraints/srb_top_func.sdc against build/handoff/srb_top/srb_top_func_slow.sdc
    reference pin: core_clk at u_fifo/g_entry[17].word_q[16]_reg/CLK
    reference pin: reg_clk at u_reg_port/reg_rdata[2]_reg/CLK
    ports: 239, besides the clocks and the ports held constant (scan_en, test_mode)
    port checks compared: 476
    largest difference: +0.000004 ns (reg_ack setup), tolerance 0.001000 ns
    ...
    run time 221 s
    HANDOFF SDC COMPARE PASS

.. list-table::
   :header-rows: 1

   * - Session
     - Port checks
     - Largest difference (ns)
   * - ``srb_part`` func, fast / typical / slow
     - 479 each
     - +0.000001 / -0.000001 / -0.000001
   * - ``srb_part`` shift, fast / typical / slow
     - 480 each
     - +0.000001 / +0.000004 / +0.000004
   * - ``srb_top`` func, fast / typical / slow
     - 476 each
     - -0.000004 / +0.000004 / +0.000004
   * - ``srb_top`` shift, fast / typical / slow
     - 478 each
     - -0.000002 / +0.000004 / +0.000002

The negative case ``handoff_sdc_offset`` writes the partition's late arrival 10 ps high and
runs the comparison at the slow corner in func mode (``NEGATIVE_BUILD`` set to run S7's
build folder, 33 s)::

    largest difference: +0.010000 ns (scan_out[3] setup), tolerance 0.001000 ns
    fail srb_part func slow: 239 port checks differ by more than 0.001 ns, such as cfg_done setup, cfg_valid setup, cfg_write setup, drain_data_valid setup
    HANDOFF SDC COMPARE FAIL
    PASS handoff_sdc_offset: make handoff-sdc-compare ... failed as expected (port checks differ by more than 0.001 ns)

Two guards of the comparison were also seen to fail by hand: a sign-off record that names
another reference register (``the helper chose ... here and ... in sign-off's session``), and
a project SDC with one line added after sign-off (``signoff_inputs: constraints/srb_part_func.sdc
differs from the file that sign-off read``).

Findings on the way
-------------------

- The timer counts a reference pin on the side of the check for outputs too: an output's
  ``-max`` delay from the late arrival, not the early one. The first draft took the early one
  for outputs and was 0.194 ns off on every output of the partition at the slow corner, which
  is the spread between early and late at the reference register.
- The numbers need sign-off's Liberty. Read with the kit's (revision 0.1.4), the partition's
  slow session chose ``u_hist/queue_bin_q[11]_reg`` at 1.824 and 2.059 ns instead of 1.846 and
  2.040 ns (a probe, not kept as a target).
- The comparison runs in OpenROAD, not in plain ``sta``. The helper leaves SRAM and partition
  clock pins out only where it finds the OpenROAD database. In ``sta`` on sign-off's netlist,
  the partition's slow mean came out at 1.853 ns instead of 1.943 ns, with another register
  (a probe). Whoever reads the project's SDC in plain OpenSTA gets other budgets. The hand-off
  SDC are free of this.
- Sign-off times each mode and corner in a session of its own, and the helper measures with a
  timing update of every scene, so a second mode in the same session would enter its mean.
  The comparison therefore runs one session per level, mode and corner, each with the
  project's scene and the hand-off's.

Manifest
--------

With ``HANDOFF_RECORDED_BUILD`` naming S7's build folder, the manifest held every database,
GDS and partition view to sign-off's hashes (41 sources as signed off). The 25 marked not
hashed by sign-off are the flow's SPEF, which sign-off extracts afresh, and the report that
``port_compare.txt`` is derived from. Without the variable, every source in another tree's
build folder was listed as not hashed, which ``--require-signoff`` does not reject.

Not run
-------

- ``make signoff``, where the negative case now runs beside the flat timing cases. It was run
  alone through ``tests/negative/run.sh``.
- A hand-off from an ECO's folders. None exists yet. ``make -n handoff`` with the ECO's
  variables reads only their folders, but the top's views stamp still hashes the flow's own
  partition views through the top's common inputs, which can cost a needless rerun.
