# Status after the whole run of 1a29d1a

This is the project's status as it stood after the whole sign-off run of
`1a29d1a`, before the closing changes. The README gives the current status.

### Targets and results

Timing and power figures rest on the SRAMs' typical-only Liberty views,
derated by 10%, and are estimates. Each row names the commit that gave it.
`1a29d1a` is the database of the whole sign-off run (`runs/signoff.rst`); `68935f8` differs from it only from the clock tree on,
in the buffers at the write-buffer mask RAM's clock pin; `0fff036` is the
database of the trial netlist, before the RTL freeze.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 909 ps (1.1 GHz), slow corner, 5% OCV | met, worst setup +12.5 ps in sign-off (`1a29d1a`); +8.5 ps (`1a29d1a`) and +2.7 ps (`68935f8`) on the flow's extraction | sign-off `slack`, `make final_timing` |
| DFI clock | 1250 ps fast, 2500 ps slow | met (`1a29d1a`, `68935f8`) | same |
| hold | met at the slow and fast corners | met, worst +1.7 ps in sign-off at the fast corner (`1a29d1a`); +5.4 ps (`1a29d1a`) and +2.9 ps (`68935f8`) on the flow's extraction | same |
| shift mode | scan clock 10 ns | setup +207 ps, hold +5.6 ps (`68935f8`) | same |
| sustained read hits, fast | at least 0.75 per core cycle | 0.826 on the frozen RTL (sign-off run of `1a29d1a`) | sign-off `bench` |
| sustained read hits, slow | at least 0.4 per core cycle | 0.457 on the frozen RTL (as above; 0.464 on `0fff036`) | same |
| rate switch | 8 switches each way under traffic within 40,000 core cycles, no loss or reorder | passes, 17,196 cycles on the frozen RTL (sign-off bench and `make phase`), 17,113 on the final netlist (`68935f8`) | `make phase`, `scripts/phase_netlist.py` |
| DFI clock mux output phase | at least 600 ps | 625 ps shortest, on the RTL and on the final netlist at zero delay (`68935f8`) | same |
| cell count | about 80,000 (estimate) | 103,380 synthesized at `TQ_DEPTH` 28, 129,380 in the final database (`68935f8`) | `runs/trial_synthesis.rst` |
| SLVT share | at most 28% of cells | 9.2% (`68935f8`), 12.2% (`1a29d1a`) | `scripts/own_checks.py` |
| SRAM macros | 25 | 25 | sign-off `macros` |
| starting utilization | 62%, outline about 5:2 | 62.0% at floorplan, 72.4% after the ECO, core 323.6 x 129.6 um (`68935f8`) | `make check`, `scripts/own_checks.py` |
| insertion delay | 380 ps core and APB, 450 ps DFI | 359 ps core, 433 ps DFI, 344 ps APB, slow corner (`68935f8`) | `scripts/own_checks.py` |
| skew within a domain | 60 ps | core 117.7 ps, missed: the mask RAM's clock is delayed 88 ps on purpose as useful skew; DFI 26 ps, APB 14 ps (`68935f8`) | same |
| static IR drop | 3% per rail | 2.66% on VDD, 2.61% on VSS at 209 mW (`1a29d1a`) | sign-off `ir`, `power` |
| DRC, LVS | no class of error beyond a stock block's | both met (`1a29d1a`): no marker of a judged rule in the 93 windows drawn, after the grid's M2 end-caps removed the 115 V1.S.3 markers of `0fff036` | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | met on `85212da` (sign-off run of `1a29d1a`) | sign-off `coverage` |

### Status

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes, pin order (`doc/pin_order.rst`), design review table
  (`doc/design_review.rst`) and protocol models (`doc/protocol_model.rst`,
  `make model`).
- Full RTL of every unit at full size, with all 25 macros; `TQ_DEPTH` is 28.
  RTL freeze at `85212da` (below).
- Self-checking testbench of twelve runs that passes in the sign-off
  command's bench check, with the sustained workloads above both goals, line
  and branch coverage above 99% (`0fff036`) and met again on the frozen RTL,
  and mutant scores in `runs/mutants.rst` (met before the freeze, missed by
  one mutant after it; see Open).
- The flow from synthesis to GDS: floorplan, pins, power grid with M2
  end-caps on its V1 cuts, 32 scan chains, placement with a buffer at every
  port, clock trees built to their insertion delays, useful skew at the
  write-buffer mask RAM, global and detailed routing, an ECO stage that
  repairs hold and setup on the extracted wires, fill, the final DEF and
  netlist, and the GDS merge (`runs/routing.rst`, and for the databases of
  the frozen RTL `runs/freeze_databases.rst`).
- In the whole sign-off run of `1a29d1a`: crossings (25 of 25 items),
  structure, DRC, LVS, electrical (a buffer at every port), clocks, sdc,
  constrained, exceptions, slack and corners in every mode, parasitics,
  power and IR drop, routing, goals, the gate-level bench and equivalence
  (`runs/signoff.rst`, `runs/signoff_excerpt.txt`, `runs/signoff.csv`).
- Own checks for what sign-off does not measure (`scripts/own_checks.py`,
  on `68935f8`): insertion delay per domain, SLVT share, starting
  utilization, the scan shift simulation through all 32 chains of the final
  netlist, the four-state reset simulation of the RTL and the final netlist,
  and the rate-switch phase check on the RTL and on the final netlist; all
  met but the core clock's skew (listed). The final netlist is also proved
  equal to the RTL by the equivalence tool (`scripts/equivalence.py`).

Open (each stands in `signoff/pending` with its figure):

- The whole sign-off run of `1a29d1a` ended in `SIGNOFF FAIL` (3 h 17 min,
  of which 2.5 h in the timing audit, which searches the paths of each of the
  2,667 ports in each mode). Its misses are listed below; `runs/signoff.csv`
  holds its figures. `68935f8` has had no whole run.
- The `rtl` check cannot read the RTL (tool: its reader leaves the register
  arrays as `$mem_v2` cells, seen again with signoff 1.6d). The equivalence
  tool proves the final netlist equal to the RTL instead.
- Skew of the core clock: 117.7 ps (`68935f8`) against the plan's 60 ps,
  from the useful skew at the mask RAM, which closes the path from the tag
  pipeline to its `ce_in`.
- Mutants: 25 of 30 caught over all modules on the frozen RTL (83.3%, bar
  85%). The new survivor in the reset synchronizer's kit-cell mux is
  equivalent by argument; a directed run did not catch the waiter-search
  survivor (`runs/mutants.rst`).
- CI takes well over its 30-minute aim, since it runs the flow to GDS.

Known weaknesses, not yet covered by a run:

- A DFI reset within about 20 DFI cycles after an SRX makes the controller
  send SRX again and not wait tRFC (seen in a scratch run).
- The rule that a write waits for an older read's data at the same location
  has no bench assertion of its own.
- The bench relies on lowest-free allocation to reach replay place 8.
- Mutant survivors are argued unobservable, not proved (`runs/mutants.rst`).
- The equivalence check reported two AND-to-OR mutants of the netlist as "no
  answer" rather than as a difference; the check fails on them, but only an
  inverted output was seen as a located difference.
- The sign-off bench runs in the sign-off command's simulator; the
  four-state simulator runs the reset and scan benches and the netlist rate
  switch.
- The netlist rate switch runs at zero cell delay (flop outputs 10 ps), so
  it covers the mux as built and its sequencing, not glitches that delays
  could make; static timing of the mux enables stands for those.

### RTL freeze

RTL freeze is declared at commit `85212da`. Its last changes had reasons
from the sign-off reports on `0fff036`: the APB update requests are flops of
their own in front of their synchronizers, the reset synchronizers' test mux
is one kit cell, and the frequency change waits for the PHY's low-power
acknowledge (crossings and structure). From here an RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

The north-edge pin order (DFI byte lanes in PHY order, L2 and AXI4 words
interleaved between them) is written in the Pin order document and in
`flow/pin_order.txt`, both generated by `flow/pins.py`; the ports did not
change in the last RTL changes. The outline is set from a 62% starting
utilization at about 5:2: the core is 323.6 x 129.6 um (2.5:1), and the
floorplan of `68935f8` starts at 62.0%.

