# Celaeno-LPM

Celaeno-LPM is the IPv4 longest-prefix-match unit of a 12.8 Tb/s switch, in
ASAP7 at 1.2 GHz. Four 800G pipes each present one lookup per cycle. Every
pipe has its own partition (`lpm_pipe`) with a copy of the 8,192-entry
first-level table in eight `fakeram_256x64` macros, and routes longer than
/13 are resolved at the top level (`celaeno_lpm`) in eight bucket banks of
`fakeram7_256x256`, where six pivots are compared at once and the longest
match is returned to the pipe's reorder buffer. Tables are loaded through a
16-bit register ring at 250 MHz.

![Top level, routed (run R12)](runs/celaeno_lpm_route.png)

Both levels say SIGNOFF PASS on one build started from an empty build
folder: the partition `lpm_pipe` in its sign-off S15 and release run L4,
the top `celaeno_lpm` in its sign-off S17 and release run L5 (flow runs P11, T12, C10, R11 and
R12; record `runs/r10_closure_run.rst`). That build ran as
`make signoff RECORD=--record` from a clean checkout of commit 5eaddb7 to
the end of the top's route stage; the top's sign-off on it (S16) failed on
hold (-1.4 ps) and slew after the ECO's route, and the top's ECO and final
stages were then run again on the same build from commits 0163afe and
22eb4b8 (run R12). The flow inputs of every stage of that build are those
of 22eb4b8, but no single `make signoff` from a clean checkout of one commit
has passed.

The design is still **not closed**. The project's own checks on S15 and
S17 all pass but flat timing: hold now passes flat in every mode (+6.6 ps
at FF between the levels, against -5.0 ps in S12), but setup misses by
23.8 ps at SS in `func` and `bist` at one endpoint, `scan_in[2]` into
`u_pipe0/dreq_suffix[4]_reg/SI`, a scan port path that the top's sign-off
passes on its partition models. Release 1.0 is not declared. Every open
item stands in `signoff/pending` with its figure and cause.

## Targets and results

Each figure names the run that made it. Flow and sign-off runs are recorded
in runs/ (runs.rst has the table). The figures come from the build
described above: the partition's flow run P11 and sign-off S15 on commit
5eaddb7, the top's flow runs T12 to R11 on 5eaddb7 and R12 (ECO and final)
on 22eb4b8, its sign-off S17 on that database, and the project's own checks
("checks", `scripts/checks.sh`) on S15 and S17. "bench", "mutants" and
"coverage" are those checks of S17 and S15.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate, slowest pipe, half deep, one update per 1,000 cycles | at least 0.992 | 0.999 | bench `throughput` |
| Deep latency without contention | at most 14 cycles | 13 | bench `latency` |
| Setup, slow corner, 5% OCV, 25 ps uncertainty | no negative slack | partition +5.6 ps; top +7.1 ps; flat between the levels **-23.8 ps** (`scan_in[2]` into `u_pipe0`, `func` and `bist`), inside each level met | S15, S17, checks |
| Hold, fast corner | no negative slack | partition +8.3 ps; top +6.3 ps; flat +6.6 ps between the levels, every mode | S15, S17, checks |
| Clock insertion, flat | at most 595 ps | 461.4 ps SS, 310.6 ps FF | checks (`flat_clock`) |
| Clock skew, flat | at most 100 ps | 97.6 ps SS, 78.5 ps FF | checks (`flat_clock`) |
| Partition utilization | 53% | 53.3% routed, without fill | P11 |
| SLVT share | at most 28% of cells | 1.5% partition, 4.2% top | checks (`layout_figures.py`) |
| Channels | at most 12 um | 10.0 um partition, 10.8 um top | checks (`layout_figures.py`) |
| Static IR drop, partition at virus power | at most 0.4% | 0.191% (VDD), 0.183% (VSS) | S15 |
| Static IR drop, top at virus power | at most 2.0% | 1.069% on VDD, 1.027% on VSS | S17 |
| IR sum of both levels at virus power | at most 2.4% (3% at 1.25x) | 1.078% at worst (`u_pipe2`, VSS), 1.347% at 1.25x | checks (`ir_sum.py`) |
| Routing | M1 to M6 in a partition, M7 at the top | partition 0 violations; top on M2 to M7, 0 violations | S15, S17 |
| DRC, LVS | clean | both pass at both levels | S15, S17 |
| Macro power | 2.5 and 8 mW per fakeram, each partition at its own power | met at both levels; 187.6 mW at the top, 24.73 mW per partition | S15, S17, checks (`macro_power.py`) |
| Scan | at most 800 flops a chain, one domain | 27 chains shift on the final netlists, longest 723 flops, both reset synchronizers off the chains | checks (`scan_shift.py`) |
| BIST on the final netlists | all 40 macros | March C- on 32 L1 macros and 8 banks, bench passes | checks (`gatesim_bist.py`) |
| Cells | about 98,000 placed | 64,538 (4 x 7,195 + 35,758) | P11, R12 |
| Mutants, coverage | 85% of 30, 70% of 20 control; 90% lines and branches | top 30 of 30, 19 of 20 (mutant 92, `rtl/lpm_bist.sv:74`, survives); partition 30 of 30, 20 of 20; lines 100%, branches 99.68% top and 100% partition | S17, S15 |

Cell counts at first synthesis, with `PIVOTS` = 6 (the largest allowed, and
the nearest to the planned size): `lpm_pipe` 5,437 cells against 20,000
planned, and the top's own logic 23,126 cells against 18,000. The partition
is small because its function is a port register, an L1 read select, a
32-slot reorder buffer and a BIST engine beside eight macros. Nothing was
added to reach a size.

## Release

Release 1.0 is **not declared**. On the build above the partition's release
run L4 (`signoff run signoff/lpm_pipe.toml --release`) and the top's L5
(`signoff run signoff/celaeno_lpm.toml --release`, on R12) say SIGNOFF
PASS. What keeps the release back:

- flat timing between the levels misses setup by 23.8 ps at SS in `func`
  and `bist` at one scan port path, `scan_in[2]` into
  `u_pipe0/dreq_suffix[4]_reg/SI` (`signoff/pending`, row `flat_timing`),
  which the top's own sign-off passes on its partition models: each
  model input has one setup value, taken at a small slew, and the top's
  long wire reaches that pin at 167.7 ps of slew;
- no single `make signoff` from a clean checkout of one commit has passed:
  the build above ran from 5eaddb7 to the top's route, and its ECO and
  final stages from 22eb4b8;
- `make views` has not been run on this build (the views of runs P8 and R8
  were built and read back);
- at the top, control mutant 92 (`rtl/lpm_bist.sv:74`, an engine that
  reports done while idle) survives; the partition's bench catches it.

Closed since run S12: flat hold between the levels (S12: -5.0 ps on 46
endpoints; now +6.6 ps in every mode), by partition models that carry the
partition's derates and the clock pin's slew and by `pipe_` input budgets
derived from the top's measured port path; the partition's clock slew at
a clock gate whose registers spread over 43.5 um (S13); and the slew and
hold that the top's ECO route moved (S16).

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
| `make views` | the hand-off views of both levels (GDS, LEF, SS and FF Liberty with the derates' loss on each input, SPEF, netlists with and without supplies, each mode's SDC), each read back by a tool that uses it |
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
