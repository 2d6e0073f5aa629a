r31: the bench, model and cases of the 1.25 GHz grade
=====================================================

The grade runs release 2.2's function with clk_dsp at 0.8 ns. Release 2.2's
bench ran clk_dsp at a fixed 1 ns, refused any other ``+period_ns``, counted
ten clk_dsp cycles to a ring cycle, and took a latency of 18 where a case
gave none. Its model and generator were written for the same 10 to 1 ratio
and wrote into ``tests/cases``. This run made the grade's versions as patches
on release 2.2's (``eco/1250mhz/bench.patch``, ``eco/1250mhz/model.patch``,
``make grade-source``) and two case sets at 0.8 ns, and shows each on
release 2.2's design. The specification (Release 3.0) describes how they
work. Commits bdcfcf1 and f57510a.

The bench patch, line by line
-----------------------------

Lines of ``tb/iqe_tb.sv`` as the patch changes them (numbers are the patch
file's). Every line of release 2.2's bench not listed is unchanged, the step
tolerance of 12 LSB included.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Patch lines
     - Change
   * - 47-, 49+
     - Comment: the case folder can be given by ``+cases``.
   * - 48-, 50+
     - ``CASE_ROOT`` loses its trailing slash, which moves into the join (128+).
   * - 58+
     - ``period_ns`` becomes a module variable, 0 until the main block sets it.
   * - 62+
     - clk_dsp starts once the period is set, so its first edge is at P/2.
   * - 64-, 65-, 66+, 67+
     - clk_dsp half periods of ``period_ns / 2`` instead of 500 ps.
   * - 75+, 83+
     - New ``info.txt`` key ``period_ns``, read into ``case_period``.
   * - 91-, 92+
     - The DSP player steps by ``period_ns`` instead of 1 ns.
   * - 100-, 101+
     - Throughput: 2 x valid pairs / (measured cycles x ``period_ns``).
   * - 109-
     - The local ``period_ns`` goes (58+).
   * - 110+, 111+
     - Locals for the case folder and the requested period.
   * - 118+
     - ``case_period`` cleared before ``info.txt`` is read.
   * - 126+ to 128+
     - ``+cases=FOLDER``, release 2.2's folder by default.
   * - 129+, 149-, 150-
     - ``load_info`` moves ahead of the period check, which needs the case's period.
   * - 131+ to 135+
     - New error: a case with ``period_ns`` but no ``latency`` fails if it has a ``step_at`` event or is the workload run, the run that checks the latency.
   * - 136+, 137+
     - A case without ``period_ns`` is a 1 ns case; without ``+period_ns`` the run takes the case's period.
   * - 139- to 144+
     - The 1% window is taken around the case's period, and the message names the run and that period.
   * - 151+
     - The accepted period starts clk_dsp.
   * - 158-, 159+
     - Ring lines: ceil(cycles x case period / 10 ns) instead of (cycles + 9) / 10.

The patch also updates ``tb/README.rst`` of the copy. Release 2.2's ``align``
case has a ``step_at`` event and no latency. Failing every such case would
fail release 2.2's own cases at 1 ns, so the new error applies to cases that
give ``period_ns``. Release 2.2's cases, which have no ``period_ns``, keep
the latency of 18 that their design has, and cannot run at any other period.

The model patch gives the model a clk_dsp period (edge k at kP + P/2 ps) and
optional added channel registers, and gives the generator ``--period``,
``--latency``, ``--filter-stages``, ``--revision`` and a required ``--out``,
which refuses ``tests/cases``. ``rst_xfer`` moves a frame by one clk_ring
cycle where needed at 0.8 ns, since only the odd clk_ring edges then sample
the line that the next clk_dsp edge sees, and the generator asserts each
reset's first clk_ring edge and each outcome (seen to fail on a bad input).

Results
-------

The grade's bench at 1.0 ns on release 2.2's RTL and cases gives what
release 2.2's bench gives: every figure and item of the bench check is the
same as in release 2.2's sign-off, and the twelve run logs are identical::

   $ signoff run signoff/iqe_top_gradebench_1ns.toml --only lock,design,bench
   PASS  bench        16 of 16 items passed, 21 s
   figures: bench_throughput_gsps=16 bench_latency_cycles=18 bench_cycles=4520

At 0.8 ns on the 18-cycle set (REVISION 0x22), release 2.2's RTL passes all
twelve runs, through the top's and the partition's configurations::

   $ signoff run signoff/iqe_top_1250mhz.toml --only lock,design,bench
   PASS  bench        16 of 16 items passed, 28 s
   figures: bench_throughput_gsps=20 bench_latency_cycles=18 bench_cycles=5550
     FIGURE throughput_gsps 20.000

and so do release 2.2's synthesized netlists, in four states from X in the
project's simulator (``make grade-bench``)::

   bench: release22_synth workload: BENCH PASS (exit 0): FIGURE throughput_gsps 20.000, FIGURE latency_cycles 18
   bench: PASS, release22_synth: all 12 runs passed

Runs that must fail, from the same target::

   bench: release22_at_1ns workload: BENCH FAIL (exit 0): ERROR workload is timed for period_ns=0.8, got 1.0
   bench: r22_cases_at_08 workload: BENCH FAIL (exit 0): ERROR workload is timed for period_ns=1, got 0.8
   bench: no_latency align: BENCH FAIL (exit 0): ERROR info.txt gives period_ns but no latency for the latency or step check
   bench: no_latency workload: BENCH FAIL (exit 0): ERROR info.txt gives period_ns but no latency for the latency or step check

The target itself fails when a run that must fail passes (the grade's set
swapped for the 18-cycle set: ``grade-bench: FAIL: grade_on_release22``).

Release 2.2's RTL against the grade's own set (18 cycles, REVISION 0x30)
fails only where the two differ, the run that reads REVISION, and passes
the other eleven::

   bench: grade_on_release22 ring_revision: BENCH FAIL (exit 0): ERROR ring cycle 94: expected 1 30, observed 1 22
   bench: PASS, grade_alike_release22: all 11 runs passed

Before the plan fixed the latency, the grade's set was made at 21 cycles as a
test of the generator's added registers. Release 2.2's RTL then failed all
twelve runs, eleven of them first at the DAC words three cycles early (for
example ``workload: ERROR dsp cycle 249 channel 0: expected 0 000000000000,
observed 1 000000000000``) and ``ring_revision`` at REVISION. The plan adds
no register (specification, Release 3.0), so that set was replaced by the one
at 18 cycles.

``make grade-cases`` writes both sets again and finds no difference, and at
1 ns with its defaults the generator gives all thirteen of release 2.2's
cases, hex files byte for byte (tampering with a committed file was seen to
fail it).

CI (``.ci/run`` on a clean clone of 245eb71, with an empty HOME) builds
the grade's source, regenerates and compares both sets, and runs the three
bench checks above; it passed in 13 min 9 s::

   grade-cases: release22 is what the generator writes
   grade-cases: grade is what the generator writes
   grade-cases: at 1 ns the generator gives release 2.2's 13 cases
   figures: bench_throughput_gsps=16 bench_latency_cycles=18 bench_cycles=4520
   figures: bench_throughput_gsps=20 bench_latency_cycles=18 bench_cycles=5550
   figures: bench_throughput_gsps=20 bench_latency_cycles=18 bench_cycles=5550

Not done
--------

The sign-off's gate simulation (random and all-ones starts) of the grade's
bench was not run; Verilator passed the runs that were tried. The grade's
set has passed on no design of the grade yet, since none exists; it differs
from the 18-cycle set, which passed on release 2.2, only in the REVISION
run.
