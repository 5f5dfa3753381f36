# Celaeno-LPM

Celaeno-LPM is the IPv4 longest-prefix-match unit of a 12.8 Tb/s switch, in
ASAP7 at 1.2 GHz. Four 800G pipes each present one lookup per cycle. Every
pipe has its own partition (`lpm_pipe`) with a copy of the 8,192-entry
first-level table in eight `fakeram_256x64` macros, and routes longer than
/13 are resolved at the top level (`celaeno_lpm`) in eight bucket banks of
`fakeram7_256x256`, where six pivots are compared at once and the longest
match is returned to the pipe's reorder buffer. Tables are loaded through a
16-bit register ring at 250 MHz.

![Top level, routed (run R6)](runs/celaeno_lpm_route.png)

The design is **not signed off**. The partition `lpm_pipe`, rebuilt from an
empty build folder (run P6), says SIGNOFF PASS in its whole run (S7) and in
its release run (L1). The top was rebuilt from an empty folder on commit
122cfc8 (runs T8, C5, R4, R6). Its whole sign-off run S8 passes DRC, LVS,
IR, power, setup, clock and electrical checks, but misses hold at FF by
3.2 ps on six inputs of the southern partitions, and the project's flat
timing finds the same cause larger: hold -11.9 ps and setup -26.1 ps
between the levels, and 140 ps of flat skew against 100 ps. The southern
partitions' clock branches reach their registers 60 to 80 ps after the
top's own; closing that reruns the top from its tree. Release 1.0 is
therefore not declared. Every open item stands in `signoff/pending` with
its figure and cause.

## Targets and results

Each figure names the run that made it. Flow and sign-off runs are recorded
in runs/ (runs.rst has the table). The partition's figures come from runs P6,
S7 and L1, built on an empty folder from commit 33c63c6 (the partition's
inputs have not changed since). The top's figures come from runs T8 to R6 and
its sign-off S8, one build from an empty folder across commits d6e733a to
122cfc8 (the flow's inputs are those of commit 122cfc8). The own checks ran
on S8's netlists and parasitics. "bench", "mutants" and
"coverage" are those checks of `make ci` in a clean clone of commit 35c56d6.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate, slowest pipe, half deep, one update per 1,000 cycles | at least 0.992 | 0.999 | bench `throughput` |
| Deep latency without contention | at most 14 cycles | 13 | bench `latency` |
| Setup, slow corner, 5% OCV, 25 ps uncertainty | no negative slack | partition +4.9 ps; top met (S8; +4.4 ps in the flow's final timing); flat between levels -26.1 ps (3 endpoints into `u_pipe3`), inside each level met | S7, S8, R6 |
| Hold, fast corner | no negative slack | partition +8.5 ps; top -3.2 ps (6 inputs of the southern partitions); flat between levels -11.9 ps (128 endpoints), inside each level met | S7, S8 |
| Clock insertion, flat | at most 595 ps | 472.3 ps SS, 314.4 ps FF | S8 (`flat_clock`) |
| Clock skew, flat | at most 100 ps | 140.3 ps SS, 105.2 ps FF (missed: the southern partitions are clocked late) | S8 (`flat_clock`) |
| Partition utilization | 53% | 53.2% routed, without fill | P6 |
| SLVT share | at most 28% of cells | 1.6% partition, 4.3% top | P6, R6 |
| Channels | at most 12 um | 10.0 um partition, 10.8 um top | P6, R6 (`layout_figures.py`) |
| Static IR drop, partition at virus power | at most 0.4% | 0.221% (VDD), 0.186% (VSS) | S7 |
| Static IR drop, top at virus power | at most 2.0% | 0.983% on VDD, 1.014% on VSS | S8 |
| IR sum of both levels at virus power | at most 2.4% (3% at 1.25x) | 1.076% at worst (`u_pipe2`, VSS), 1.345% at 1.25x | S8 (`ir_sum.py`) |
| Routing | M1 to M6 in a partition, M7 at the top | partition 0 violations; top on M2 to M7, 0 violations | S7, S8 |
| DRC, LVS | clean | both pass at both levels | S7, S8 |
| Macro power | 2.5 and 8 mW per fakeram, each partition at its own power | met at both levels | S7, S8 (`macro_power.py`) |
| Scan | at most 800 flops a chain, one domain | 27 chains shift on the final netlists, longest 723 flops, both reset synchronizers off the chains | S8 (`scan_shift.py`) |
| BIST on the final netlists | all 40 macros | March C- on 32 L1 macros and 8 banks, bench passes | S8 (`gatesim_bist.py`) |
| Cells | about 98,000 placed | 60,863 (4 x 7,091 + 32,499) | P6, R6 |
| Mutants, coverage | 26 of 30, 14 of 20 control; 90% lines and branches | 26 of 30, 18 of 20; 100% lines, 99.35% branches | signoff `mutants`, `coverage` |

Cell counts at first synthesis, with `PIVOTS` = 6 (the largest allowed, and
the nearest to the planned size): `lpm_pipe` 5,437 cells against 20,000
planned, and the top's own logic 23,126 cells against 18,000. The partition
is small because its function is a port register, an L1 read select, a
32-slot reorder buffer and a BIST engine beside eight macros. Nothing was
added to reach a size.

## Release

Release 1.0 is **not declared**. The partition's release run L1
(`signoff run signoff/lpm_pipe.toml --release`) says SIGNOFF PASS. The top's
release run was not made, since its whole run S8 is not a pass: hold at FF
misses by 3.2 ps on six inputs of the southern partitions, and the project's
flat timing and flat skew miss between the levels for the same reason.

Closed since the last release candidate (run S4): the BIST-active path
(DR-6), the scan-enable and clock slew at the split gates, the spacing at
stacked banks, the crossings' names, the scan chains' reset synchronizers,
the partition's pin budget, and the strips' and channels' rows (DR-7).
Open: the southern partitions' clock branches, which need a faster branch
or a tree balanced to them, and then a `make signoff` from a clean checkout
of one commit. The hand-off views of both levels were built and read back
on the databases of runs P6 and R6 (`make views`).

## RTL freeze

The RTL was frozen at commit 94a0605. Its last change gave the top a tenth
`core_clk` scan chain, because nine chains would have held 802 flops each.
From here on, an RTL change needs a reason from a report, a review row or a
failing test, named in its commit message. Two have been made since:

| Commit | Change | Reason |
|---|---|---|
| 8740b27 | each bucket bank keeps its own copy of the BIST-active register and selects its own write data | run S4: -46.3 ps setup from the one register at the spine's south end to bank 0's write data (DR-6) |
| ec2058b | the spine's check that every copy equals the engine's register waits for eight reset cycles and is left out of synthesis | run S5: `gatesim` failed at seeds 2 and 3, whose registers start random |

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/celaeno_lpm.toml --only lock,design,bench,mutants,coverage`,
the partition's flow through placement, the early sign-off of both levels
and `scripts/check_floorplan.py` on the placed partition. It takes about 10
minutes.

Other targets:

| Target | What it does |
|---|---|
| `make lpm_pipe-route`, `make celaeno_lpm-route` | a level's flow through routing, fill and GDS (also `-synth`, `-floorplan`, `-pdn`, `-place`, `-cts`); the top first builds the partition and its abstract |
| `make signoff` | both levels' flows, both whole sign-off runs and the project's own checks (several hours); `RECORD=--record` writes the figures to `runs/signoff.csv` |
| `make views` | the hand-off views of both levels (GDS, LEF, SS and FF Liberty and SPEF, netlists with and without supplies, each mode's SDC), each read back by a tool that uses it |
| `make vectors` | the virus workload's port values, one line per `core_clk` edge of the power window, in `build/vectors/virus_ports.txt` (format in `doc/integration.rst`) |
| `make checks` | the project's own checks on the sign-off runs (`scripts/checks.sh`) |
| `make script-tests` | each own check on a bad input, which it must reject |
| `make model` | the Murphi and Python models |
| `bash tests/x_check.sh` | the four-state reset check in Icarus |

Every stage writes under `build/` and reruns only when the content of its
inputs changed.

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout, Python 3, and `rumur` from Debian for `make model`. The ASAP7
platform of OpenROAD-flow-scripts is used where it lies (`$FLOW_HOME`).

## Own checks

`signoff` does not judge flat timing across the levels or a few targets of
the specification, so the project holds them with its own scripts, each of
which was seen to reject a bad input (run K1).

| Check | Script | Target |
|---|---|---|
| Flat timing | `scripts/flat_sta.sh flat_timing` | setup and hold over both levels' final netlists with each copy's SPEF, every mode, SS and FF |
| Flat clock | `scripts/flat_sta.sh flat_clock` | insertion at most 595 ps and skew at most 100 ps from `core_clk` to every register and macro clock pin |
| BIST-active paths | `scripts/flat_sta.sh bist_paths` | every path from a BIST-active register timed in `func` |
| IR sum | `scripts/ir_sum.py` | the top's drop at each partition's pins plus the partition's own, at most 2.4% |
| Macro power | `scripts/macro_power.py` | each fakeram at exactly its specified power, each partition at its own run's |
| Virus activity | `scripts/virus_activity.py` | every bank read toggles its address pins and capture flops |
| Layout figures | `scripts/layout_figures.py` | partition utilization 53%, SLVT at most 28%, channels at most 12 um |
| Scan shift | `scripts/scan_shift.py` | every chain of the final netlists shifts, at most 800 flops a chain |
| Gate-level BIST | `scripts/gatesim_bist.py` | the bench's BIST run on the final netlists, all 40 macros |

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
