Continuous integration
======================

``.ci/run`` installs what it uses on a clean checkout and calls ``make ci``
(``scripts/ci.py``), which ends on ``N passed, N failed``. The requirements
aim CI at 30 minutes and ask for these checks in it:

- ``signoff run --only lock,design,bench,coverage,mutants``;
- the flow at full size through detailed routing, failing on a router
  violation or a negative slack that the pending list does not name;
- the equivalence proof of the flow's last netlist against the RTL;
- ``signoff run --early`` on the placed design;
- the floorplan and scan script (``make check``).

Release 1.1
-----------

On ``7ec432f`` (release 1.1's RTL, flow and constraints, with the directed
refresh bench as its own step), ``.ci/run`` took 1,093 s (13:39 to 13:57)
on a clean clone with an empty ``HOME``, within its 30-minute aim, and ended
on ``18 passed, 0 failed``. A whole ``make signoff`` at 8 threads ran beside
it on the same machine. The directed step passed its seven runs in 60 s
(stream_2048 at 0.6474), the function checks took 1,090 s with the same
mutant survivors as the release run (0, 17, 18 and 102), and the early
sign-off run on the placed design took 934 s. The flow reached its final
timing with placement 156 s, clock tree 380 s, routing 83 s and the final
stage 169 s.

Steps
-----

The function checks start first, in the background, since they share no
file with the flow. The early run starts in the background as soon as the
placement is saved. The flow then runs through the clock tree, routing, the
ECO and the final timing, followed by the router violation count, the
extracted slack of every mode and corner, the equivalence proof, the clock
reports with their negative test, and the RTL-level simulations (reset,
rate-switch phases) with their negative runs. GDS, the layout checks of the
sign-off command and the netlist simulations (scan shift, netlist reset and
rate switch) are left to ``make signoff`` and its own checks.

Length
------

.. list-table::
   :header-rows: 1

   * - landing
     - steps
     - length
   * - ``fec9605``
     - flow to GDS, then the function, early and layout sign-off runs one after another
     - 3,318 s
   * - ``8825f5f``, clean clone, empty ``HOME``
     - as above under Steps
     - 901 s, ``17 passed, 0 failed``

The function checks set the floor: in the whole run of ``1a29d1a`` the
mutant check alone took 2,781 s at 8 cores, and the bench has grown from
twelve runs (48 s of simulation) to thirteen with more checks (56 to 68 s
on this machine). The flow to the final timing took 31 minutes at 8 threads on this
machine for ``33fa837`` (synthesis and placement with its timing 2 min, the
clock tree with its repair and timing 17 min, routing 3 min, and the ECO,
final stage, GDS and final timing 9 min).
CI therefore stays well above 30 minutes, bound by the mutant check.

On ``8825f5f`` (the four-tREFI workload runs and the merge sequence of
same_address), ``.ci/run`` took 901 s on a clean clone with an empty
``HOME``. The flow to the final timing took about 8 minutes at 8 threads
(placement 70 s, final stage with its timing 150 s), and its routed and
final DEF are the same as those of the release run. The function checks
took 899 s beside it: bench 59 s, coverage 72 s and the mutant check
346 s, with survivors 17 and 18 alone. CI therefore now meets its
30-minute aim on this machine. The same flow took 31 minutes in the earlier
measure above, and no change of the project shortened it, so the gain comes
from the machine and its tools.


Release 1.2
-----------

Release 1.2 is a functional ECO on release 1.1's final database, so its
steps run after the release 1.1 steps and start from the database that
they build. ``make eco_src`` writes the patched copy of the RTL and of the
directed bench before anything else, and the ECO level's function checks
then run in the background beside the flow. The early run of the ECO level
starts in the background as soon as the ECO database is saved.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - passes when
   * - ``eco_src``
     - ``make eco_src``
     - make exits 0
   * - ``eco_function``
     - ``signoff run signoff/nakuru_hcs_eco1.toml --only lock,design,bench``
     - the verdict is PASS, OPEN or PARTIAL
   * - ``eco_synth``
     - ``make eco_synth``
     - make exits 0
   * - ``eco_patch``
     - ``make eco_patch``, then ``scripts/ci.py --eco patch``
     - ``patch/eco_patch.log`` holds the line ``every one of N registers
       has the new netlist's next state`` and no ``FAIL`` line
   * - ``eco_layout``
     - ``make eco_layout``
     - make exits 0
   * - ``eco_router_drc``
     - ``scripts/ci.py --eco drc``
     - the last ``eco: N router violations`` line of ``eco/eco.log`` gives 0
   * - ``eco_final``
     - ``make eco_final``, then ``make -j 3 eco_timing``
     - make exits 0
   * - ``eco_slack``
     - ``scripts/ci.py --eco slack``
     - each timing log reports both corners of its mode, every timing line
       is read, and no setup or hold slack is negative
   * - ``eco_equivalence``
     - ``scripts/equivalence.py`` on ``final/final.v`` with ``--rtl-dir``
       set to the patched copy
     - the verdict is EQUIVALENT with no difference
   * - ``eco_early``
     - ``signoff run signoff/nakuru_hcs_eco1.toml --early eco/eco.def``
     - the DEF is newer than ``eco/eco.odb`` and the verdict is PASS, OPEN
       or PARTIAL
   * - ``eco_floorplan_scan``
     - ``scripts/check_floorplan.py`` on ``eco/eco.def`` and
       ``eco/scan_chains.txt`` with ``--filled --start-chains``
     - the DEF is newer than ``eco/eco.odb`` and the script passes

Paths are under ``build/nakuru_hcs_eco1``. Every step fails on a missing
log, netlist or DEF.

The early run and the floorplan and scan check read a DEF of the ECO
database (``eco/eco.def``). The ECO step writes only ``eco.odb`` today, so
both steps fail until it also writes the DEF, after the database, with
``write_def``. A DEF older than ``eco.odb`` is refused, because it would
come from an earlier ECO run.

Floorplan and scan check on the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO starts from a filled database, and the fill counts as cell area in
the release 1.1 check. ``--filled`` leaves the fill cells out of the
utilization. The ECO also stitches its 116 new flops ahead of the first
flop of chains 0, 29, 30 and 31, so the DFI chains spread from 932 to 951
flops, against one flop in release 1.1. With ``--start-chains`` the balance
rule is applied to release 1.1's chains (``build/nakuru_hcs/place/scan_chains.txt``),
and each ECO chain must end with its release 1.1 chain unchanged. The
balance rule therefore no longer bounds the chains of release 1.2, whose
longest chain grows by 34 flops to 951. Without the options the script
behaves as before.
Its output on release 1.1's placed DEF was the same as that of the
committed script, line for line.

.. list-table::
   :header-rows: 1

   * - input
     - default options
     - ``--filled --start-chains``
   * - release 1.1 final DEF, release 1.1 chains
     - FAIL, utilization 97.3% over 75%
     - PASS, utilization 74.6%, 0 flops added
   * - ECO database of the layout run below
     - FAIL, utilization 75.3% over 75%, and the DFI chains are not
       balanced (932 to 951)
     - FAIL, utilization 75.3% over 75%. The chains pass (116 flops added,
       release 1.1's chains 916 to 917 DFI flops).

The ECO database holds no fill cells, so ``--filled`` changes nothing there.
The ECO log gives 607 cells of the patch and 2,422 cells added by repair.

Runs
~~~~

These runs used the working tree of ``3f8afd6`` and the ECO database of a
layout run that was in progress beside them (``eco.odb`` and ``eco.log``
were complete, the ECO's final stage had not run). The DEF of that database
was written by the layout tool outside the build folder.

``python3 scripts/ci.py --only eco_function`` at 4 threads ended on
``2 passed, 0 failed``. The function checks took 83 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        19 of 19 items passed, 80 s
    figures: bench_hits_per_cycle_fast=0.8177 bench_hits_per_cycle_slow=0.5259 bench_rate_switch_cycles=16558
    SIGNOFF PARTIAL nakuru_hcs_eco1 (not signed off): 3 passed; not run: ...

The other ECO steps were run alone on that build, without their make
targets:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``eco_patch``
     - pass, ``every one of 25737 registers has the new netlist's next state on 4096 patterns of seed 7``
   * - ``eco_router_drc``
     - FAIL, ``14 router violations after the ECO`` (opens and ties on
       north-edge port nets such as ``dfi0_rddata_en[3]``)
   * - ``eco_slack``, ``eco_equivalence``
     - FAIL, no timing logs and no ``final/final.v`` yet
   * - ``eco_early``, ``eco_floorplan_scan``
     - FAIL, no ``eco/eco.def``
   * - ``eco_floorplan_scan`` on the DEF written outside the build folder
     - FAIL, utilization 75.3% over 75% (table above)
   * - the early run on the same DEF, 4 threads
     - ``SIGNOFF PARTIAL``, 5 passed (lock, placement, exceptions,
       constrained, sdc) in 1,069 s

The equivalence options were checked on the ECO synthesis netlist, with the
ECO synthesis stages as hints. Against the patched RTL it was equivalent
(exit 0, 54 s, 3,205 MB). Release 1.1's final netlist against the same RTL
differed, as it must::

    equivalence: why: the designs differ at apb_pslverr in frame 2; suspect cell _109687_ (AO32x1_ASAP7_75t_R)
    equivalence: checker exit 1; make exit 2; verdict 'NOT-EQUIVALENT'; differences 1
    equivalence: FAIL

Negative runs
~~~~~~~~~~~~~

Each new check was run on a broken copy under ``/var/cache/nakuru/ci_neg``
and failed (exit 1 unless noted).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - output
   * - ``--eco slack``
     - release 1.1's final timing logs, hold of ``fast_fast`` set to -3.0 ps
     - ``ECO final fast_fast: worst setup 170.6 ps, hold -3.0 ps``
   * - ``--eco slack``
     - the ``shift_fast`` line removed
     - ``no timing line for shift_fast in .../timing_shift.log``
   * - ``--eco slack``
     - setup of ``slow_slow`` given as ``none``
     - ``cannot read 'timing: final slow slow_slow worst setup none ps, ...'``
   * - ``--eco slack``
     - ``timing_shift.log`` missing
     - ``no timing log .../final/timing_shift.log``
   * - ``--eco drc``
     - release 1.1's ECO log ending on ``eco: 3 router violations``
     - ``3 router violations after the ECO``
   * - ``--eco drc``
     - the same log with only ``eco: 2 router violations after mending``
     - ``no router violation count in .../eco/eco.log``
   * - ``--eco drc``
     - no ``eco.log``
     - ``no router violation count in .../eco/eco.log``
   * - ``--eco patch``
     - log of the patch finder run with ``--break-patch``
     - ``eco_patch: FAIL, 33 registers differ from the new netlist: ...``
   * - ``--eco patch``
     - the passing log without its ``every one of`` line
     - ``no line of every register matched``
   * - ``--eco patch``
     - no ``eco_patch.log``
     - ``no patch log .../patch/eco_patch.log``
   * - ``--eco def``
     - ``eco.def`` older than ``eco.odb``
     - ``.../eco/eco.def is older than .../eco/eco.odb``
   * - ``--eco def``
     - no ``eco.def``
     - ``no .../eco/eco.def``
   * - ``check_floorplan.py --start-chains``
     - release 1.1's chains with the last two flops of chain 30 swapped
     - ``chain 30 does not end with its start chain``, besides the two
       connection failures of chain 30
   * - ``check_floorplan.py --start-chains``
     - start chain 5 ending on a flop of chain 6
     - ``chain 5 does not end with its start chain``
   * - ``check_floorplan.py --start-chains``
     - start chain 31 three flops short
     - ``dfi start chains are not balanced (914 to 917)``
   * - ``check_floorplan.py``
     - no DEF
     - ``FileNotFoundError`` (exit 1)
   * - ``equivalence.py --rtl-dir``
     - a folder without the RTL
     - ``no nk_pkg.sv or nakuru_hcs.sv in ...``
   * - ``eco_function``
     - ``ECO_BUILD=/proc/no_such_dir``, so ``make eco_src`` fails
     - ``eco_function: not started, since the patched copy is missing``,
       ``0 passed, 2 failed``

Not checked
~~~~~~~~~~~

The whole CI was not run, nor were ``make eco_synth``, ``eco_patch``,
``eco_layout``, ``eco_final`` and ``eco_timing`` from CI. The slack step
has read no ECO timing log yet, and its line format is taken from release
1.1's final timing logs. The equivalence step has not run on the ECO
netlist, and whether the ECO synthesis stages guide that proof is not
known. Without useful hints the release 1.1 check gave no answer after
16 minutes (exit 2), which fails the step. The start of the ECO's early run
beside its final stage has not been seen in a full run. That run took
1,069 s alone, so it may set the end of CI when the ECO's final stage,
timing and equivalence finish sooner. The length of CI with the release 1.2
steps has not been measured against its 30-minute aim.

Clean-clone run of ``7e59e86``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` on a clean clone with an empty HOME ended ``22 passed, 7
failed`` in 1,185 s. Every release 1.1 step and the ECO level's function
checks (``lock``, ``design``, ``bench``), ``eco_synth`` and ``eco_patch``
passed. ``eco_layout`` stopped at once on ``eco: no net eco1_net623``:
the patch finder of that commit listed each buffer's net after the edits
that use it, a fix that had been made in the working tree but not committed.
The six ECO steps after it failed for want of its database. ``97fe73f``
commits the fix, and CI was started again on ``a81b15e``.

Clean-clone run of ``a81b15e``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` on a clean clone with an empty HOME ended ``29 passed, 0 failed``
in 2,195 s (36.6 minutes, over the 30-minute aim). The ECO steps took
``eco_layout`` 135 s, ``eco_final`` with its timing 27 s, ``eco_equivalence``
65 s (the ECO netlist proved equal to the patched RTL), and the ECO's early
run 960 s beside them, which with the release 1.1 flow sets the length. The
ECO's router count was 0, its slack line read setup +2.0 ps and hold +8.0 ps
in the three-mode session, and the floorplan and scan check passed on its
database. The ECO's final DEF is byte-identical to the one of the sign-off
run (SHA-256 ``95579e2767fd79a6...``), and release 1.1's to its earlier builds
(``3a7166b8d69fb260...``).

Release 1.2.1
-------------

Release 1.2.1 is laid out from the RTL again, and CI runs its flow, the
function checks and the early run as under Steps; it no longer runs the ECO
steps of release 1.2.

Clean-clone run of ``d682fad``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` on a clean clone with an empty HOME, from 03:04 to 03:48 on
2026-12-24, ended ``18 passed, 0 failed`` in about 2,670 s (44.5 minutes,
over the 30-minute aim). It ran at the default 7 threads beside the later
checks of the clean-checkout ``make signoff`` of the same commit (the SDC
audit on three cores). The function checks (``lock``, ``design``,
``bench``, ``coverage``, ``mutants``) took 2,665 s and the early run on the
placed design 2,546 s, both in the background; the clock tree stage took
1,449 s under that load, routing 95 s and the final stage with its timing
232 s. The router count was 0, the final slack step and the equivalence
proof (51 s) passed, and so did the directed bench (28 runs, 447 s) and the
clock, scan, reset and phase steps.

Release 1.2.2
-------------

Clean-clone run of ``43eb184``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` on a clean clone with an empty HOME, from 08:26 to 09:03 on
2026-12-24, ended ``18 passed, 0 failed`` in 2,209 s (36.8 minutes, over the
30-minute aim). It ran at the default 7 threads beside the checks of the
clean-checkout ``make signoff`` of the same commit. The function checks took
2,206 s and the early run on the placed design 2,087 s, both in the
background; placement took 119 s, the clock tree stage 559 s, routing 214 s
and the final stage with its timing 477 s. The router count after the ECO
was 0, the final slack step and the equivalence proof (51 s) passed, and so
did the directed bench (32 runs, 521 s) and the clock, scan, reset and phase
steps, including the phase check seen failing at a 700 ps limit.
