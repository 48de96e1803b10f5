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

