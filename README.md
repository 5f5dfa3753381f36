# Celaeno-LPM

Celaeno-LPM is the IPv4 longest-prefix-match unit of a 12.8 Tb/s switch, in
ASAP7 at 1.2 GHz. Four 800G pipes each present one lookup per cycle. Every
pipe has its own partition (`lpm_pipe`) with a copy of the 8,192-entry
first-level table in eight `fakeram_256x64` macros, and routes longer than
/13 are resolved at the top level (`celaeno_lpm`) in eight bucket banks of
`fakeram7_256x256`, where six pivots are compared at once and the longest
match is returned to the pipe's reorder buffer. Tables are loaded through a
16-bit register ring at 250 MHz.

![Top level, routed (run R20, release 1.1)](runs/celaeno_lpm_route.png)

**Release 1.1 is commit 0eb7a2b.** Both levels say SIGNOFF PASS on one
`make signoff RECORD=--record` from a clean checkout of that commit with an
empty build folder, beside the locked limits so that `lock` is judged (flow
runs P17, T19, C17 and R20, sign-offs S30 and S31; record
`runs/r20_release_run.rst`), and the project's own checks (`scripts/checks.sh`,
run by that `make`) all pass on it: flat timing between the levels, and
setup, hold, insertion and skew with each cell's static drop at 1.25 times
the virus power (D6). Its release runs L10 and L11 (`--release`) say SIGNOFF
PASS at both levels, and `make views` built every view of both levels on
its build and read each back. The release's hand-off views are those of
`make views` of commit 5e8bc26 on that same build: the view script of
0eb7a2b counted the constraints' 10 fF output load twice in both levels'
timing models (see Release). Every figure below comes from that run unless
it names another; the commits after 0eb7a2b change only records, documents
and that view script.

Release 1.0 (commit 25f935f, record `runs/r13_release_run.rst`) met every
target that a run measured then, but missed timing under the drop by
24.7 ps of setup (run D1, `runs/d1_drop_timing.rst`). Release 1.1 closes it
with scan feeds on the long scan wires, 2.0 um M8 and M9 straps, finer
balance of the partitions' clock branches and a trim of those branches by
Vt swap on the final routes (`runs/r17_attempt2.rst`).

## Targets and results

Each figure names the run that made it; all come from the release run of
0eb7a2b (`runs/r20_release_run.rst`) unless another run is named. "D6" is
the project's own checks of that run; "bench", "mutants" and "coverage" are
those items of S31 and S30. `runs/signoff.csv` holds the figures of S30 and
S31.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate, slowest pipe, half deep, one update per 1,000 cycles | at least 0.992 | 0.999 | bench `throughput` |
| Deep latency without contention | at most 14 cycles | 13 | bench `throughput` |
| Setup, slow corner, 5% OCV, 25 ps uncertainty | no negative slack | partition +5.6 ps; top +1.2 ps (`u_pipe2/scan_out[1]` to `scan_out[9]`); flat in `func` and `bist`: +9.2 ps between the levels (`scan_in[10]` into `u_pipe2`), +33.5 ps inside the top, +97.8 ps inside the partitions | S30, S31, D6 (`flat_timing`) |
| Hold, fast corner | no negative slack | partition +8.3 ps; top +1.8 ps; flat in every mode: +2.7 ps between the levels, +8.5 ps inside the top, +8.9 ps inside the partitions | S30, S31, D6 (`flat_timing`) |
| Setup and hold with the static drop at 1.25x virus power, flat | no negative slack, insertion at most 595 ps, skew at most 100 ps | setup +0.2 ps SS between the levels (`scan_in[10]` into `u_pipe2`), +3.1 ps inside the top; hold +2.8 ps FF, +23.9 ps SS; insertion 482.6 ps SS, 323.0 ps FF; skew 87.2 ps SS, 78.0 ps FF (release 1.0: setup -24.7 ps, D1) | D6 (`drop_timing`, `drop_clock`) |
| Clock insertion, flat | at most 595 ps | 469.3 ps SS, 316.9 ps FF | D6 (`flat_clock`) |
| Clock skew, flat | at most 100 ps | 82.0 ps SS, 75.5 ps FF | D6 (`flat_clock`) |
| Clock slew | at most 60 ps | partition 50.5 ps, top 45.4 ps at TT | S30, S31 |
| Partition utilization | 53% | 53.3% routed, without fill | P17, D6 (`layout_figures.py`) |
| SLVT share | at most 28% of cells | 1.5% partition, 4.6% top | D6 (`layout_figures.py`) |
| Channels | at most 12 um | 10.0 um partition, 10.8 um top | D6 (`layout_figures.py`) |
| Static IR drop, partition at virus power | at most 0.4% | 0.191% (VDD), 0.183% (VSS) | S30 |
| Static IR drop, top at virus power | at most 2.0% | 0.823% on VDD, 0.877% on VSS | S31 |
| IR sum of both levels at virus power | at most 2.4% (3% at 1.25x) | 0.970% at worst (`u_pipe2`, VSS), 1.212% at 1.25x | D6 (`ir_sum.py`) |
| Electrical | slew and load within the limits | met at both levels, the partition pins' 100 ps slew limit included | S30, S31 |
| Routing | M1 to M6 in a partition, M7 at the top | partition 0 violations; top on M2 to M7, 0 violations | S30, S31 |
| DRC, LVS | clean | both pass at both levels | S30, S31 |
| Macro power | 2.5 and 8 mW per fakeram, each partition at its own power | met at both levels; 187.62 mW at the top, 24.73 mW per partition | S30, S31, D6 (`macro_power.py`) |
| Scan | at most 800 flops a chain, one domain | 27 chains shift on the final netlists, 12,899 flops | D6 (`scan_shift.py`) |
| BIST on the final netlists | all 40 macros | March C- on 32 L1 macros and 8 banks, bench passes | D6 (`gatesim_bist.py`) |
| Cells | about 98,000 placed | 64,795 (4 x 7,195 + 36,015) | P17, R20 |
| Mutants, coverage | 85% of 30, 70% of 20 control; 90% lines and branches | top 30 of 30, 19 of 20 (mutant 92, `rtl/lpm_bist.sv:74` in `u_pipe3`'s engine, survives and is proved to change no top-level port, `make formal`); partition 30 of 30, 20 of 20; lines 100%, branches 99.68% top and 100% partition | S31, S30, `tests/formal` |

Cell counts at first synthesis, with `PIVOTS` = 6 (the largest allowed, and
the nearest to the planned size): `lpm_pipe` 5,437 cells against 20,000
planned, and the top's own logic 23,126 cells against 18,000. The partition
is small because its function is a port register, an L1 read select, a
32-slot reorder buffer and a BIST engine beside eight macros. Nothing was
added to reach a size.

## Release

**Release 1.1 is commit 0eb7a2b.** A script in a clean clone of that
commit, beside the locked limits and with an empty build folder, ran
`make signoff RECORD=--record` (exit code 0 after 178 minutes), then both
release runs, each into its own folder, then `make views`:

    SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (S30)
    SIGNOFF PASS celaeno_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record     (S31)
    SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (L10)
    SIGNOFF PASS celaeno_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (L11)

`lock` passed in all four runs, and `record` in both release runs. Every own
check passed on the same build (D6). `make views` (exit code 0) built every
hand-off view of both levels and read each back; the partition's read-back
gave S30's setup and hold, and the top's gave S31's hold (+1.8 ps at FF)
but read setup -19.0 ps at `scan_out[9]`, where S31 reads +1.2 ps. The
cause lay in the view script: `write_timing_model` adds the load that the
constraints set on an output port (10 fF) to every index of that output's
arcs, so the models' outputs were late by the delay of 10 fF (19 ps on the
partition's `scan_out[1]` at SS), pessimistic for setup and optimistic for
hold at the level above. The partition abstract that the top is built and
signed off with is written without that load and was not affected.
Commit 5e8bc26 writes the models with no output load; its `make views` on
the same build (exit code 0) changed only the four Liberty models, and its
read-backs give the sign-offs' figures at both levels: +5.7 ps and +8.3 ps
in the partition, setup +1.2 ps at `scan_out[9]` and hold +1.8 ps at the
top. Those are the release's hand-off views. Every stage repeated the
stage-by-stage build of 57cf528 (runs P16 to R19) to the figure, and the
routed top's picture is the same file. The records are in
`runs/r20_release_run.rst`.

Release 1.0 is commit 25f935f (`runs/r13_release_run.rst`); its layout
misses setup under the static drop at 1.25 times the virus power by
24.7 ps (D1), and its views' timing models have the same double-counted
output load.

## After release 1.1

Main holds changes towards release 1.2 that no release run has made yet:

- the scan data ports are timed by mode (`doc/specification.rst`, Scan):
  4,000 ps outside in `shift`, and in `func` and `bist` only their hold,
  with a setup exception from `scan_in` and to `scan_out` whose proof is
  `scripts/scan_isolation.py` (run K2 on release 1.1's netlists: no
  register follows `scan_in` with `scan_en` low). The flow gives these
  paths the whole core cycle, and the scan feeds are gone;
- the top's timing ECO estimates the nets that it changes from placement
  and keeps every other net's extracted parasitics, routes only what it
  changed, and keeps 3 ps of hold margin and 10% of slew margin in place of
  18 ps and 25%, derived from how far its own route moved release 1.1's
  routes (trial E1: hold of the 9,160 endpoints under 30 ps moved by at
  most 1.06 ps for all but two, slew by a ratio of at most 1.066). On
  release 1.1's routes it added 25 hold buffers where the release's ECO
  added 4,043. The incremental route still met DRT-1231 there and then
  ended with 428 violations, so the ECO falls back to routing the whole
  top as before when that happens (`runs/r21_incremental_eco.rst`);
- the branch trim keeps 20 ps of setup out of a partition in place of
  1 ps, since functional paths bind there now;
- a build of the top on this flow (runs T20, C18, R21, with 30% of slew
  margin before routing) has 32,092 cells and 5,420.1 um2 against 36,015
  and 5,730.9 um2, setup +26.7 ps and hold +5.0 ps in the flow's own
  timing. Its ECO added 43 hold buffers, and its incremental route ended
  clean after one more DRT-1231. It misses the slew limit at one partition
  pin (`u_pipe3/scan_in[1]`, 113.7 ps against 100 ps), which release 1.1's
  40% margin met, so the flow keeps 40% and release 1.2 needs the top built
  again (`runs/r21_incremental_eco.rst`). Its sign-off S33 reads 187.24 mW
  (release 1.1: 187.62 mW), setup +26.7 ps and hold +4.9 ps, and fails on
  that pin and on `crossings`, which takes the 16 `scan_in` ports into the
  partitions as unclocked under the full setup false path;
- an own check compares the hand-off models with the abstract and the
  read-backs with sign-off, and the shift view's constraints resolve their
  budgets with the clock gates' test pins held at 0 (6.3 ps of setup in
  the partition's shift read-back);
- `scripts/recovery_figures.py` and `scripts/flat_functional.tcl` give the
  area, power and functional timing figures of a build. On release 1.1,
  5,856 of the top's 6,867 hold buffers feed only scan data, and the worst
  functional setup reads +33.5 ps flat and +3.1 ps with the drop, against
  +9.2 ps and +0.2 ps over all paths.

Still open at release 1.1:

- no own check compared the views' timing models with the partition
  abstract or with sign-off (closed on main by `scripts/views_check.py`);
- the margins under the drop are thin and come from one place: the scan
  wires of about 290 um between the south edge and `u_pipe2` bound setup
  into that partition (+0.2 ps with the drop, D6) and out of it (+1.2 ps,
  S31). The partition's three hold buffers on each scan input (about 90 ps
  at SS) are part of it. A re-route can move these figures by a few ps;
  the next step is at the wire (a retiming flop or a shorter route), not
  more clock skew. These are scan shift paths, which main times in `shift` alone;
  the worst functional setup with the drop is +3.1 ps inside the top;
- at the top, control mutant 92 (`rtl/lpm_bist.sv:74` in `u_pipe3`'s
  engine, `bist_active_q` stuck at 1 in an idle engine's end-of-run term)
  survives the bench; the bar (70%) is met with 19 of 20. A k-induction
  proof (`make formal`, `tests/formal/README.rst`) shows that it changes no
  top-level port while reset lasts two cycles or more and the flops start
  at zero, so no test that keeps to the interface can kill it. A core
  reset of one cycle, outside the interface, can leave the partition
  engines running with the sequencer idle, and a later BIST result can then
  show that stray run's failure;
- the timing ECO's slew repair took its own new nets as wires of no load
  (closed on main: the changed nets are estimated from placement);
- the figures through a macro rest on typical-only fakeram models with 10%
  of derate, and the IR and power figures on the specification's macro
  power estimates (`doc/integration.rst`).

The build of runs P13 to R13 (commit 1850026) failed at the top (S19:
setup -7.8 ps at `scan_in[10]` into `u_pipe2`, slew at 3 partition pins);
the margins of 25f935f closed both. Closed since run S17: the difference
between the partition's timing model and flat timing at a slow partition
pin (46.8 ps in S17, 0.6 ps in S19), by setup and hold tables over each
input's slew and a 100 ps slew limit on each partition input (commits
c0b00ad, 1850026).

## RTL freeze

The RTL was frozen at commit 94a0605. Its last change gave the top a tenth
`core_clk` scan chain, because nine chains would have held 802 flops each.
From here on, an RTL change needs a reason from a report, a review row or a
failing test, named in its commit message. Four have been made since:

| Commit | Change | Reason |
|---|---|---|
| 8740b27 | each bucket bank keeps its own copy of the BIST-active register and selects its own write data | run S4: -46.3 ps setup from the one register at the spine's south end to bank 0's write data (DR-6) |
| ec2058b | the spine's check that every copy equals the engine's register waits for eight reset cycles and is left out of synthesis | run S5: `gatesim` failed at seeds 2 and 3, whose registers start random |
| 207ca7e | each side of the ring FIFOs' reset handshake sends a hold bit, and the other side stays inactive with its pointers cleared while it sees it | bench test `reset_pairs`: a READ taken after the second of two close core resets was never answered (design review A-3) |
| 9dc4fa2 | each pipe's deep request FIFO at the top becomes a 16-entry pool that requests leave in any order, with a rotating bank grant and the oldest granted request taken | bench test `locality`: 0.9729 lookups per cycle on identical streams with repeated lookups, against 0.992 (design review A-2) |

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/celaeno_lpm.toml --only lock,design,bench,mutants,coverage`,
the partition's flow through placement, the early sign-off of both levels,
`scripts/check_floorplan.py` on the placed partition, the four-state
reset check and the spine's directed test. It takes about 10 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make lpm_pipe-route`, `make celaeno_lpm-route` | a level's flow through routing, fill and GDS (also `-synth`, `-floorplan`, `-pdn`, `-place`, `-cts`); the top first builds the partition and its abstract |
| `make signoff` | both levels' flows, both whole sign-off runs and the project's own checks (several hours); `RECORD=--record` writes the figures to `runs/signoff.csv` |
| `make views` | the hand-off views of both levels (GDS, LEF, SS and FF Liberty with the derates' loss on each input, SPEF, netlists with and without supplies, each mode's SDC), each read back by a tool that uses it, then the hand-off model check (`make views-check` runs that check alone) |
| `make vectors` | the virus workload's port values, one line per `core_clk` edge of the power window, in `build/vectors/virus_ports.txt` (format in `doc/integration.rst`) |
| `make checks` | the project's own checks on the sign-off runs (`scripts/checks.sh`) |
| `make script-tests` | each own check on a bad input, which it must reject |
| `make model` | the Murphi and Python models |
| `make sensitivity` | the delay ratio of each cell class at 1, 2 and 3% less supply, from ngspice on the kit's transistor models at the signed-off netlists' slews and loads; fails when `flow/supply_sensitivity.csv` differs |
| `make formal` | the proof that control mutant 92 changes no top-level port |
| `make spine-test` | the directed test of the spine's request pools alone in Verilator (`tests/spine_pool.sh`): every request served once with its slot and hop, at most one request a pipe and one grant a bank per cycle, at most 64 cycles of wait, and at least 0.992 lookups per cycle on identical streams with repeats |
| `make x-check` | the four-state reset check in Icarus (`tests/x_check.sh`), with both resets low together for three `ring_clk` cycles and then each release order; `make ci` and `make checks` run it too |
| `make saturation` | the bench's `saturation` run in Verilator (`tests/saturation.sh`), about 1.3 ms of ring traffic that takes FRAME_ERRORS and SEQ_ERRORS to 0xFFFF (`make ci` and `make checks` run it too) |

Every stage writes under `build/` and reruns only when the content of its
inputs changed.

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout, Python 3, ngspice with the kit's OSDI model for `make sensitivity`,
SymbiYosys with Yices for `make formal`, and `rumur` from Debian for
`make model`. The ASAP7
platform of OpenROAD-flow-scripts is used where it lies (`$FLOW_HOME`).

## Own checks

`signoff` does not judge flat timing across the levels or a few targets of
the specification, so the project holds them with its own scripts, each of
which was seen to reject a bad input (run K1; the drop checks in
`tests/scripts/drop_timing.sh` and `tests/scripts/supply_sensitivity.sh`,
run on the D1 build, and the four-state check in `tests/scripts/x_check.sh`).

| Check | Script | Target |
|---|---|---|
| Flat timing | `scripts/flat_sta.sh flat_timing` | setup and hold over both levels' final netlists with each copy's SPEF, every mode, SS and FF |
| Flat functional timing | `scripts/flat_sta.sh flat_functional` | setup and hold over functional paths alone (scan data paths cut), by region, in `func` and `bist`, SS and FF, also with the drop |
| Flat clock | `scripts/flat_sta.sh flat_clock` | insertion at most 595 ps and skew at most 100 ps from `core_clk` to every register and macro clock pin |
| BIST-active paths | `scripts/flat_sta.sh bist_paths` | every path from a BIST-active register timed in `func` |
| IR sum | `scripts/ir_sum.py` | the top's drop at each partition's pins plus the partition's own, at most 2.4% |
| Macro power | `scripts/macro_power.py` | each fakeram at exactly its specified power, each partition at its own run's |
| Virus activity | `scripts/virus_activity.py` | every bank read toggles its address pins and capture flops |
| Layout figures | `scripts/layout_figures.py` | partition utilization 53%, SLVT at most 28%, channels at most 12 um |
| Scan shift | `scripts/scan_shift.py` | every chain of the final netlists shifts, at most 800 flops a chain |
| Scan isolation | `scripts/scan_isolation.py` | with `scan_en` low, toggling every `scan_in` port changes no register, macro word or output of the final netlists in the bench's smoke and BIST runs |
| Gate-level BIST | `scripts/gatesim_bist.py` | the bench's BIST run on the final netlists, all 40 macros |
| Four-state reset | `tests/x_check.sh` | no control output (`pK_req_ready`, `pK_rsp_valid`, `scan_out`, `ring_out_valid`) or FIFO enable unknown in Icarus after both resets have been low together for three `ring_clk` cycles, in either release order, and a READ of ID answered |
| Error counter saturation | `tests/saturation.sh` | FRAME_ERRORS and SEQ_ERRORS read 0xFFFE after 65,534 header-only packets or sequence gaps and 0xFFFF after 65,535 and 65,539, with LAST_SEQ unchanged, in the bench's `saturation` run |
| Drop map | `scripts/drop_map.py` | every instance of both levels has a VDD drop and a VSS rise in the sign-off runs' voltage maps |
| Hand-off models | `scripts/views_check.py`, run by `make views` | the partition's slow and fast models equal the abstract that the top is signed off with, to 0.01 ps on every table value, and each level's read-back slack equals its sign-off's, to 1 ps |
| Timing under drop | `scripts/flat_sta.sh flat_timing` and `flat_clock` with `FLAT_DROP_SCALE=1.25` | flat timing and clock with each instance's drop at 1.25 times the virus power as a delay derate (`scripts/drop_derate.tcl`) |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and macro models |
| `model/` | Python reference and queue models, Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`, and the flow's) |
| `flow/` | Yosys and OpenROAD stages and the per-level floorplan, grid and clock scripts |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/` | the four-state check, the own checks' tests, and the virus vector set (`tests/cases/`, written by `tests/virus_vectors.py`) |
