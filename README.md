# Sawatch-RNF

Sawatch-RNF is the coherent request-node engine between one four-core cluster
and the mesh of a 128-core server processor. It takes the cluster's line
requests, tracks up to 512 of them in eight tracker slices, issues them as
AMBA CHI requests, retries them when a home node asks, collects the read data
that memory returns straight to it and hands whole lines back to the cluster.
Snoops are resolved against the requests in flight in one cycle. The design
is ASAP7 at 900 MHz: a top `sawatch_rnf` with eight copies of the hardened
slice `rnf_slice` (64 entries and eight register-file macros each).

![the routed top level with its eight slices](doc/images/sawatch_rnf.png)

The routed slice is in [doc/images/rnf_slice.png](doc/images/rnf_slice.png).

**Release 1.0 passes sign-off at both levels.** It is commit afa9130, tagged
`v1.0`. One `make signoff` from a clean checkout of that commit, with an empty
build folder, rebuilt both levels from RTL to GDS and ended in SIGNOFF PASS
for the slice and for the top, with every one of the project's own checks
passing (run 016, 1 h 55 min on this machine). Later commits change only
documents, records and one label in the hand-off summary (the current per
feed point, which it had called per bump). What stays open is listed below:
separate data and response (not taken by the engine), the top's global-route
overflow at the mouth of the row channel, and two causes of hold buffers that
were found but not removed.

## Targets and results

Figures come from run 016, the release run at afa9130, unless the last column
names another (runs table in [runs/runs.csv](runs/runs.csv), records in
`runs/`, sign-off figures in [runs/signoff.csv](runs/signoff.csv)). Figures
that rest on the register files are estimates, because those macros have a
typical timing view only. RTL freeze: commit 948c3cd (first frozen at
20a8ab3; see below).

| target | limit | slice `rnf_slice` | top `sawatch_rnf` | from |
|---|---|---|---|---|
| request latency, cluster to TXREQ flit | at most 7 cycles | | 6 cycles (RTL and both netlists) | bench, `test=latency` |
| read stream at a 1,024-cycle round trip | at least 990 beats/kcycle | | 993 (round trip 1,025) | bench, `test=workload` |
| half reads, half writes, one request a cycle | at least 990 requests/kcycle | | 1,000 | bench, `test=mixed` |
| random-address read stream | reported (known limit) | | 801 beats/kcycle | bench, `test=random` |
| snoop against pending requests | one cycle | one-cycle decision over 64 entries | | `rnf_snoop`, `test=snoop` |
| setup at SS, 1111 ps, 5% OCV, 33 ps | slack at least 0 | +125.2 ps | +8.9 ps (flat over both levels +3.0 ps) | sign-off; own flat timing |
| hold, 8 ps uncertainty, SS and FF | slack at least 0 | +9.4 ps (FF) | +5.5 ps (FF; flat +5.5 ps) | sign-off; own flat timing |
| shift mode (100 MHz), hold | slack at least 0 | +12.6 ps (SS), +9.4 ps (FF) | +31.7 ps (SS), +5.5 ps (FF) | sign-off |
| clock insertion at any flop | at most 595 ps | 197 ps mean behind the slice pin (SS) | 537.6 ps at the latest flop, flat over both levels (SS) | sign-off; own clock-tree check |
| skew over all flops of the hierarchy | at most 100 ps | 27.5 ps inside the slice | 51.3 ps over all 90,887 flops, flat (SS; 37.4 ps at FF) | sign-off; own clock-tree check |
| registers on port paths | within 55.6 ps of the mean arrival | 14.6 ps | 18.7 ps (functional mode, SS) | sign-off clocks |
| utilization of the partition (routed) | 54% | 54.02% | | sign-off |
| outline | at most 14,600 um2 slice, 165,500 um2 top | 14,465.7 um2 | 163,872.7 um2 (547.78 x 299.16 um) | sign-off goals |
| channels between slices | at most 12 um | | 5.40 um (columns), 11.88 um (rows) | own layout-targets check |
| SLVT share of instances | at most 25% | 0% | 0% (of 334,396 cells in the engine) | own layout-targets check |
| layers | slice M1-M6, top M1-M7, power M8-M9 | M1-M6 | M1-M7 signals, M7-M9 mesh | sign-off routing |
| static IR drop at the workload's power | 1% slice, 2% top (3% in all) | 0.89% VDD, 0.87% VSS | 1.57% VDD, 1.39% VSS (engine 525 mW) | sign-off |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| cells (synthesis) | 26,000 slice, 16,000 top (estimates) | 28,713 | 37,995 (queues and line stages kept) | sign-off size; the plan, Sizes |
| cells (placed, without fill) | | 35,434 (1,747 hold buffers) | 73,091 (10,778 hold buffers) | `make cell-counts` |
| mutants caught | at least 85% of all, 70% of control | 30 of 30, 19 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| coverage | 90% lines and branches | 100% lines, 100% branches | 100% lines, 100% branches | sign-off coverage |

## What is closed and what is open

Closed:

- The specification (doc/interface.rst), the plan with its size breakdown
  by unit, the slice ports with their budgets, the design review (R1 to R22),
  the integration notes and the tracker rebank note are written. The two
  protocol models pass (`make model`), each broken variant that shows a rule
  to be needed fails as it must, and the five counterexamples of the first
  models are replayed by the bench.
- The RTL of both levels is complete at full size. It was frozen at 20a8ab3,
  and two changes followed at 948c3cd, each for a finding: every request flit
  now carries Size 6 (second review, R16), and the top sets the CompAck
  opcode at its TXRSP port register instead of staging the slices' constant
  opcode pins. All 64 register files are the listed 32x46 and 128x64 macros;
  the withdrawn 64x64 macro is dropped from the kit's list by script, and the
  release's netlists, DEFs and GDS hold none (`make rebank-report`).
- The bench passes all twelve runs on the RTL and on both netlists, with the
  latency, read-stream and mixed goals met.
- Both levels are routed with no violation, filled and merged to GDS, and
  their sign-off runs in the release run end in SIGNOFF PASS.
- The project's own checks (`make own-checks`) pass on the release layouts:
  flat setup +3.0 ps and hold +5.5 ps across the hierarchy, insertion at
  most 537.6 ps and skew 51.3 ps over all 90,887 flops, the layout targets,
  scan shift through all 36 chains of the top and the slice's four, and the
  four-state reset simulation.
- The slice's hold budgets follow what the top presents (run 013), which
  took its hold buffers from 2,645 to 1,747.
- `make signoff` was run twice from a clean checkout: at 9fc533a (run 015),
  where it reproduced run 012's recorded figures exactly, and at the release
  commit (run 016).
- `make handoff` writes the views for chip integration from the layouts that
  passed sign-off, and every stage, view and merge is rebuilt by the content
  of its inputs.
- The landing check (`make test`) passes from a clean checkout.

Open:

- Separate data and response (DataSepResp with RespSepData) are not taken:
  the home nodes must answer this engine's reads with CompData (second
  review, R17). The bench run that checks it fails and is listed in
  [signoff/pending](signoff/pending).
- Global routing of the top overflows by 1,367 tracks over its adjusted
  capacity, 1,211 of them at the mouth of the row channel, where the column-0
  buses detour through the west band. Detailed routing closes with no
  violation and sign-off's routing check passes (run 014, R22).
- Hold buffers remain after the top's ECO branch moves (run 013, R21). The
  chains are now stitched again by clock branch after the tree, which took
  the scan-hop buffers from 1,324 to 127 a slice and from 4,246 to 110 at
  the top (run 017, R20). Those layouts were not signed off, and the top's
  misses setup at SS by 0.77 ps on an AHB input path. The top's own hold
  buffers rose from 7,760 to 10,778 in the release layout, and why its
  global-route repair now takes so many more on its input ports was not
  traced.
- Survivors of sign-off's mutation check in run 016: two lost resets at the
  top and an early clock gate in the slice (a snoop arbitration order
  survived an earlier draw). Each is argued in [tb/README.rst](tb/README.rst);
  none is proved equivalent.
- The random-address read stream gives about 800 beats per 1,000 cycles,
  because one full slice holds up the in-order ingress. This is a known limit
  of the plan, measured and reported, not a target.
- The bench's twelve runs take about 46 s, over sign-off's 40 s advisory
  (a note, not a failure).

## Building and testing

| command | what it does | time here |
|---|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutation checks on both levels, the slice through placement with its checks, equivalence of the placed slice, early sign-off of both levels, and the bad-input tests of the project's own checks | about 26 min (26 min at 38db420, after the release) |
| `make model` | the two protocol models (Debian's `rumur`) and two broken variants that must fail, outside CI | about 2 min |
| `make slice` | the slice from RTL to GDS and its views for the top | about 3 min on 8 threads |
| `make top` | both levels from RTL to GDS (the slice first) | about 20 min on 8 threads from an empty build |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each (the slice's run beside the top's layout), and the project's own checks; each part's times go to `build/signoff.times` | 1 h 55 min (run 016) |
| `make handoff` | the files of each level for chip integration in `build/handoff/`, from the layouts that passed sign-off (`make test-handoff` shows its checks failing on bad inputs) | 2 min 43 s after `make signoff` |
| `make own-checks` | the project's own checks: flat timing, clock insertion and skew, layout targets, scan shift, four-state reset | 2 min |
| `make cell-counts hold-buffers rebank-report` | placed cells by kind, hold buffers by cause, and the rebank note's macro counts and tracker paths, in `build/reports/` | a few minutes |

Results go to `build/`, which is best made a link to a folder under
`/var/cache` by hand. Every stage is redone when the content of its inputs
changes.

The tools needed are the machine's sign-off command `signoff` (the project's
sign-off; only its SIGNOFF PASS counts as signed off), the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout and
Debian's `rumur`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the two register-file macros |
| `tb/` | the testbench, its reference model, and the scan and reset simulations (`tb/own/`) |
| `protocol/` | the Murphi models of the protocol and of the slice pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | one script per layout stage, for the slice and the top (`flow/top/`), and the hand-off views (`flow/handoff/`) |
| `scripts/` | the project's own checks, reports and build helpers |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification (`interface.rst`), the plan, the slice ports, the design review, the integration notes and the tracker rebank note (`rebank.rst`) |
| `runs/` | the runs table and the records of the runs that decided something |
| `tests/cases/` | test inputs that the project wrote |
