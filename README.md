# Celaeno-LPM

Celaeno-LPM is the IPv4 longest-prefix-match unit of a 12.8 Tb/s switch, in
ASAP7 at 1.2 GHz. Four 800G pipes each present one lookup per cycle. Every
pipe has its own partition (`lpm_pipe`) with a copy of the 8,192-entry
first-level table in eight `fakeram_256x64` macros, and routes longer than
/13 are resolved at the top level (`celaeno_lpm`) in eight bucket banks of
`fakeram7_256x256`, where six pivots are compared at once and the longest
match is returned to the pipe's reorder buffer. Tables are loaded through a
16-bit register ring at 250 MHz.

![Top level, routed (run R23, release 1.2)](runs/celaeno_lpm_route.png)

**Release 1.2 is not declared yet.** Its first release run, a clean clone
of commit 864c803 beside the locked limits with an empty build folder, built
both levels (runs P19, T22, C20, R23) and both sign-offs said SIGNOFF PASS
(S34, S35), but `make signoff RECORD=--record` then stopped at the supply
sensitivity, whose committed table came from release 1.1's netlists
(`runs/r23_release_run.rst`). Commit dea3bf3 carries the table regenerated
from S34's and S35's netlists. On the R23 build with that table, every own
check of `scripts/checks.sh` passed (D7) and both release runs said
SIGNOFF PASS (L12, L13). The clean run of dea3bf3 that was to be the
release (runs P20 to R24, `runs/r24_release_run.rst`) did not repeat R23's
tree, and on its own layout the top's timing ECO ended with 1,282 routing
violations in the incremental route and again in its fallback that routes
the whole top in the same session. The partition signed off again (S36);
the top's sign-off was stopped. Routed in a session of its own, the same
database came out clean, and since commit 47d514e the fallback runs so: the
ECO stage run again on R24's routes ended with 0 violations (R25), and its
sign-off S38 passed every check but `record`, which read release 1.1's
figures in that clone (setup +28.1 ps, hold +5.2 ps, 189.29 mW). Every figure below comes from S34, S35 and
D7 unless it names another run.

**Release 1.1 is commit 0eb7a2b** (record `runs/r20_release_run.rst`,
section Release 1.1 below).

## Targets and results

"D7" is the project's own checks on the R23 build; "bench", "mutants" and
"coverage" are those items of S35 and S34. `runs/signoff.csv` holds the
figures of S34 and S35.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate, slowest pipe, half deep, one update per 1,000 cycles | at least 0.992 | 0.999 with independent streams; 0.9988 with identical streams on all four pipes and a lookup repeating the one before with probability 1/8 | bench `throughput`, `locality` |
| Deep latency without contention | at most 14 cycles | 13 | bench `throughput` |
| Setup, slow corner, 5% OCV, 25 ps uncertainty | no negative slack | partition +5.6 ps; top +30.8 ps (`u_spine.g_bank[1].u_bank.captured_suffix[12]_reg` to `u_spine.bank_hop[21]_reg`); flat in `func` and `bist`: +35.0 ps between the levels (`u_pipe0/dreq_valid` into the request pool), +30.8 ps inside the top, +97.8 ps inside the partitions; `shift` +461.2 ps | S34, S35, D7 (`flat_timing`) |
| Hold, fast corner | no negative slack | partition +8.3 ps; top +5.0 ps; flat in every mode: +22.2 ps between the levels, +5.0 ps inside the top, +8.7 ps inside the partitions | S34, S35, D7 (`flat_timing`) |
| Setup and hold with the static drop at 1.25x virus power, flat | no negative slack, insertion at most 595 ps, skew at most 100 ps | setup +6.1 ps SS inside the top (`bwr_bucket[8]_reg` into the request pool), +15.5 ps between the levels; hold +5.0 ps FF, +12.9 ps SS; insertion 487.5 ps SS, 312.3 ps FF; skew 86.5 ps SS, 65.9 ps FF | D7 (`drop_timing`, `drop_clock`) |
| Clock insertion, flat | at most 595 ps | 475.6 ps SS, 307.5 ps FF | D7 (`flat_clock`) |
| Clock skew, flat | at most 100 ps | 85.7 ps SS, 66.2 ps FF | D7 (`flat_clock`) |
| Clock slew | at most 60 ps | partition 50.5 ps, top 47.5 ps at TT | S34, S35 |
| Partition utilization | 53% | 53.3% routed, without fill | P19, D7 (`layout_figures.py`) |
| SLVT share | at most 28% of cells | 1.5% partition, 4.8% top | D7 (`layout_figures.py`) |
| Channels | at most 12 um | 10.0 um partition, 10.8 um top | D7 (`layout_figures.py`) |
| Static IR drop, partition at virus power | at most 0.4% | 0.191% (VDD), 0.183% (VSS) | S34 |
| Static IR drop, top at virus power | at most 2.0% | 0.834% on VDD, 0.947% on VSS | S35 |
| IR sum of both levels at virus power | at most 2.4% (3% at 1.25x) | 0.971% at worst (`u_pipe2`, VSS), 1.214% at 1.25x | D7 (`ir_sum.py`) |
| Electrical | slew and load within the limits | met at both levels, the partition pins' 100 ps slew limit included | S34, S35 |
| Routing | M1 to M6 in a partition, M7 at the top | partition 0 violations; top on M2 to M7, 0 violations | S34, S35 |
| DRC, LVS | clean | both pass at both levels | S34, S35 |
| Macro power | 2.5 and 8 mW per fakeram, each partition at its own power | met at both levels; 189.31 mW at the top, 24.73 mW per partition | S34, S35, D7 (`macro_power.py`) |
| Scan | at most 800 flops a chain, one domain | 27 chains shift on the final netlists, 13,537 flops, at most 787 a chain | D7 (`scan_shift.py`) |
| BIST on the final netlists | all 40 macros | March C- on 32 L1 macros and 8 banks, bench passes | D7 (`gatesim_bist.py`) |
| Cells | about 98,000 placed | 64,102 (4 x 7,195 + 35,322) | P19, R23 |
| Mutants, coverage | 85% of 30, 70% of 20 control; 90% lines and branches | top 30 of 30, 18 of 20 (survivors 92 and 108, below); partition 30 of 30, 20 of 20; lines 100%, branches 99.69% top and 100% partition | S35, S34 |

Cell counts at first synthesis, with `PIVOTS` = 6 (the largest allowed, and
the nearest to the planned size): `lpm_pipe` 5,437 cells against 20,000
planned, and the top's own logic 23,126 cells against 18,000 (29,022 in
S35's count with the request pools; release 1.1: 25,246). The partition
is small because its function is a port register, an L1 read select, a
32-slot reorder buffer and a BIST engine beside eight macros. Nothing was
added to reach a size.

## Release 1.2

Release 1.2 changes the following against release 1.1.

- **RTL.** Each pipe's deep requests wait in a 16-entry pool that they leave
  in any order, with a bank grant that rotates every cycle and the oldest
  granted request taken (design review A-2). On identical streams with
  repeated lookups the slowest pipe went from 0.9729 to 0.9988 lookups per
  cycle (bench `locality`). The reset handshake of the ring FIFOs sends a
  hold bit each way, so a second close reset no longer lets the node take
  packets that the delayed FIFO reset then loses (A-3, bench
  `reset_pairs`).
- **Scan ports timed by mode** (`doc/specification.rst`, Scan): 4,000 ps
  outside in `shift`, and in `func` and `bist` hold at the launch edge with
  setup moved out by a 12-cycle multicycle path. The proof that no
  register follows `scan_in` with `scan_en` low is
  `scripts/scan_isolation.py`. The flow gives these paths the whole core
  cycle, and the scan feeds are gone.
- **Timing ECO at its cause** (`runs/r21_incremental_eco.rst`): the repair
  estimates only the nets that it changes and keeps every other net's
  extracted parasitics, only the changed nets and their neighbours are
  routed again, and the margins are 3 ps of hold and 10% of slew, measured
  on how far the ECO's own route moves the rest. Each input pin still over
  its slew limit after the repair gets a buffer halfway along its wire
  (`runs/r22_slew_mend.rst`).
- **Own checks.** The hand-off model check in `make views`, flat functional
  timing with and without the drop, scan isolation, the four-state reset
  check in both release orders (also in CI), the counters' saturation and
  the spine's directed test (both in CI).
- **Documents.** The interface's reset windows as bounds in cycles of both
  clocks, the start of a command, and the gaps that a reader had to guess.

| Figure | Release 1.1 (R20, S31, D6) | Release 1.2 (R23, S35, D7) |
|---|---|---|
| Top cells | 36,015 | 35,322 |
| Top cell area | 5,730.9 um2 | 6,011.2 um2 |
| Top virus power | 187.62 mW | 189.31 mW |
| Top leakage at TT | 0.0619 mW | 0.0599 mW |
| Top hold buffers, of which feed only scan data | 6,867, 5,856 | 2,455, 2,303 |
| Hold buffers that first appear in the top's ECO | 4,043 | 6 (its log reports 1) |
| Setup at the top, SS | +1.2 ps (a scan path) | +30.8 ps |
| Hold at the top, FF | +1.8 ps | +5.0 ps |
| Worst functional setup, flat | +33.5 ps | +30.8 ps |
| Worst functional setup with the drop at 1.25x | +3.1 ps | +6.1 ps |
| Worst setup between the levels with the drop | +0.2 ps (a scan path) | +15.5 ps |
| Lookup rate, identical streams, repeat probability 1/8 | 0.9729 | 0.9988 |

The flow's recovery shows on release 1.1's logic: the build of runs T21 to
R22 on release 1.1's RTL with release 1.2's flow has 32,150 cells and
5,434.2 um2 (`runs/r22_slew_mend.rst`). The request pools then add about
3,700 cells and 600 um2 at placement (T22 against T21) and 1.7 mW of virus
power, so release 1.2 stays under release 1.1's cell count but not under
its area or power. Figures of release 1.1 come from its records and from
`scripts/recovery_figures.py` on its build; those of release 1.2 from the
same script on the R23 build.

## Still open

- Release 1.2 needs one clean run that ends with exit code 0, then both
  release runs and `make views`. The run of dea3bf3 stopped on the timing
  ECO's routing violations (`runs/r24_release_run.rst`): its fallback
  routed the whole top in the session that had just routed it
  incrementally, and both routes ended on the same 1,282 violations. The
  fallback now routes in a child session (commit 47d514e, run R25).
- The flow does not repeat its top's layout cell for cell between two
  clean runs of the same inputs: C21 has 34,010 cells where C20 has
  33,997, from the same placement figures.
- The top's area and power are above release 1.1's, from the request pools
  (about 600 um2 and 1.7 mW). The pools' per-bank request detectors and age
  bits are the place to look.
- Control mutants 92 and 108 survive sign-off's mutant check; the bar (70%)
  is met with 18 of 20. Mutant 92 (`rtl/lpm_bist.sv:74` in `u_pipe3`'s
  engine) changes no top-level port while reset lasts two cycles or more
  and the flops start at zero (`make formal`, `tests/formal/README.rst`),
  so no test that keeps to the interface can kill it; a core reset of one
  cycle, outside the interface, can leave the partition engines running
  with the sequencer idle. Mutant 108 (`rtl/ctl_registers.sv:62`,
  FRAME_ERRORS' saturation) needs 65,535 bad frames, about 1.3 ms of
  simulation, beyond the 40 s that sign-off allows all bench runs
  together. `tests/saturation.sh` (`make saturation`, in CI and in
  `scripts/checks.sh`) kills it and its SEQ_ERRORS twin outside sign-off.
- The flow times `scan_en` in one core cycle, which no sign-off mode does.
  In C20 and at R23's global route every path short of setup started
  there, because the repair buffer of the port's net stood 96 um from the
  port (`runs/r23_release_run.rst`). The ECO closed them; the flow's
  constraint or a port buffer for `scan_en` would keep them out of the way.
- The figures through a macro rest on typical-only fakeram models with 10%
  of derate, and the IR and power figures on the specification's macro
  power estimates (`doc/integration.rst`).
- The double-reset bounds of the reason-3 window in the interface are
  derived from the RTL and held on every trial of a Verilator sweep, but
  are not tight.

## Release 1.1

**Release 1.1 is commit 0eb7a2b.** A script in a clean clone of that
commit, beside the locked limits and with an empty build folder, ran
`make signoff RECORD=--record` (exit code 0 after 178 minutes), then both
release runs, each into its own folder, then `make views`:

    SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (S30)
    SIGNOFF PASS celaeno_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record     (S31)
    SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (L10)
    SIGNOFF PASS celaeno_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (L11)

Every own check passed on the same build (D6). The release's hand-off
views are those of `make views` of commit 5e8bc26 on that build: the view
script of 0eb7a2b counted the constraints' 10 fF output load twice in both
levels' timing models, and 5e8bc26 writes them with no output load
(`runs/r20_release_run.rst`). Its top reads setup +1.2 ps and hold +1.8 ps
(S31), 36,015 cells and 5,730.9 um2, and 187.62 mW of virus power.

Release 1.0 is commit 25f935f (`runs/r13_release_run.rst`); its layout
misses setup under the static drop at 1.25 times the virus power by
24.7 ps (D1), and its views' timing models have the same double-counted
output load.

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
reset check, the counters' saturation run and the spine's directed test.
It takes about 11 minutes.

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
run on the D1 build, the four-state check in `tests/scripts/x_check.sh`
and the saturation run in `tests/scripts/saturation.sh`).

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
