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

**Release 1.4 passes sign-off at both levels.** It is commit f95d9a5, tagged
`v1.4`. One `make signoff` from a clean checkout of that commit, with an empty
build folder, rebuilt both levels from RTL to GDS and ended in SIGNOFF PASS
for the slice and for the top, with every one of the project's own checks
passing (run 026, 1 h 56 min on this machine). Against release 1.3 (commit
71e09f3, run 024) only the top's power grid changed: its bands' vertical
straps are on M3 instead of M5, because every gcell edge that global routing
left over the reserve stood on an M5 strap, whose via stack from each rail
closed part of M4 (run 025, R25). The first global route of the top now
leaves 16 tracks over the reserve instead of 43, and the route after the
repair 7 instead of 28. Setup at sign-off is +14.0 ps instead of +12.2 ps;
the drop of the top's own cells rose and is now the engine's worst, at 1.68%
of the top's 2%. What stays open is listed below.

## Targets and results

Figures come from run 026, the release run at f95d9a5, unless the last column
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
| setup at SS, 1111 ps, 5% OCV, 33 ps | slack at least 0 | +100.8 ps | +14.0 ps (flat over both levels +15.5 ps) | sign-off; own flat timing |
| hold, 8 ps uncertainty, SS and FF | slack at least 0 | +6.1 ps (FF) | +5.1 ps (FF; flat +5.1 ps) | sign-off; own flat timing |
| shift mode (100 MHz), hold | slack at least 0 | +14.5 ps (SS), +6.1 ps (FF) | +18.6 ps (SS), +5.1 ps (FF) | sign-off |
| clock insertion at any flop | at most 595 ps | 197 ps mean behind the slice pin (SS) | 531.5 ps at the latest flop, flat over both levels (SS) | sign-off; own clock-tree check |
| skew over all flops of the hierarchy | at most 100 ps | 27.6 ps inside the slice | 74.8 ps over all 90,887 flops, flat (SS; 59.1 ps at FF) | sign-off; own clock-tree check |
| registers on port paths | within 55.6 ps of the mean arrival | 14.6 ps | 41.1 ps (functional mode, SS) | sign-off clocks |
| utilization of the partition (routed) | 54% | 53.07% | | sign-off |
| outline | at most 14,600 um2 slice, 165,500 um2 top | 14,465.7 um2 | 163,872.7 um2 (547.78 x 299.16 um) | sign-off goals |
| channels between slices | at most 12 um | | 5.40 um (columns), 11.88 um (rows) | own layout-targets check |
| SLVT share of instances | at most 25% | 0% | 0% (of 312,612 cells in the engine) | own layout-targets check |
| layers | slice M1-M6, top M1-M7, power M8-M9 | M1-M6 | M1-M7 signals, M7-M9 mesh | sign-off routing |
| static IR drop at the workload's power | 1% slice, 2% top (3% in all) | 0.89% VDD, 0.87% VSS | 1.68% VDD, 1.58% VSS (engine 521 mW) | sign-off |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| global route of the top, tracks over the adjusted capacity | none (closure goal) | | 16 at the first route, 7 after the repair (43 and 28 in release 1.3, 1 and 12 in release 1.2, 1,367 and 1,195 in release 1.0) | flow logs, runs 025 and 026 |
| cells (synthesis) | 26,000 slice, 16,000 top (estimates) | 28,713 | 37,995 (queues and line stages kept) | sign-off size; the plan, Sizes |
| cells (placed, without fill) | | 34,071 (372 hold buffers) | 62,215 (2,280 hold buffers) | `make cell-counts` |
| mutants caught | at least 85% of all, 70% of control | 30 of 30, 19 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| coverage | 90% lines and branches | 100% lines, 100% branches | 100% lines, 100% branches | sign-off coverage |

## What is closed and what is open

Closed:

- The specification (doc/interface.rst), the plan with its size breakdown
  by unit, the slice ports with their budgets, the design review (R1 to R25),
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
  latency, read-stream and mixed goals met. It checks the round-robin bounds
  of the TXREQ merge and, since release 1.3, of the snoop merge onto
  `cl_snp`.
- Both levels are routed with no violation, filled and merged to GDS, and
  their sign-off runs in the release run end in SIGNOFF PASS.
- The project's own checks (`make own-checks`) pass on the release layouts:
  flat setup +15.5 ps and hold +5.1 ps across the hierarchy, insertion at
  most 531.5 ps and skew 74.8 ps over all 90,887 flops, the layout targets,
  scan shift through all 36 chains of the top and the slice's four, and the
  four-state reset simulation.
- The slice's hold budgets follow what the top presents (run 013), which
  took its hold buffers from 2,645 to 1,747. The chains are stitched again
  by clock branch after the tree (run 017), which took the scan-hop hold
  buffers from 1,324 to 127 a slice and from 4,246 to 116 at the top. The
  north clock trunk no longer stands on an M6 strap, so the repair after
  global routing no longer pads the top's input ports for a clock that
  global routing timed 130 ps late (run 018, R23). The top's ECO pads only
  the ends that miss its margin and times the ports' hold from the register
  near the mean that is hardest on them (run 020, R21 and R24): its rounds
  add 531 hold buffers instead of 4,724. Every other hold repair of both
  levels now does the same (run 023). The engine holds 5,256 hold buffers
  (8 x 372 + 2,280) instead of 24,754 in release 1.0.
- The nets that cross a slice are buffered at their driving end, which
  cleared the mouth of the row channel (run 018, R22).
- The bands' vertical power straps are on M3, which a rail reaches through
  one via, so no strap closes part of M4 along the band any more (run 025,
  R25).
- `make signoff` was run from a clean checkout at 9fc533a (run 015), where it
  reproduced run 012's recorded figures exactly, and at releases 1.0 (run
  016), 1.1 (run 019), 1.2 (run 021), 1.3 (run 024) and 1.4 (run 026).
- `make handoff` writes the views for chip integration from the layouts that
  passed sign-off, and every stage, view and merge is rebuilt by the content
  of its inputs.
- The landing check (`make test`) passes from a clean checkout.

Open:

- Separate data and response (DataSepResp with RespSepData) are not taken:
  the home nodes must answer this engine's reads with CompData (second
  review, R17). The bench run that checks it fails and is listed in
  [signoff/pending](signoff/pending).
- Global routing of the top leaves 16 tracks over its adjusted capacity at
  the first route and 7 at the route after the repair (43 and 28 in release
  1.3, 1 and 12 in release 1.2, 1,367 and 1,195 in release 1.0). Every such
  gcell edge still has free tracks, and detailed routing closes with no
  violation, but the count is not zero. In release 1.3 every such edge stood
  on one of the bands' M5 power straps, whose via stacks closed part of M4
  at every row; with the straps on M3 that cause is gone (run 025, R25). The
  rest is spread: ten edges in the row channel over slice 1's north-west
  corner, where the RX lines to the south row cross, and single edges next
  to the slices. The router ends its rounds once no edge is short of real
  tracks (run 022), so the count moves with every placement (4, 7 and 13 in
  three other grids of run 025), and a zero with margin still needs fewer
  horizontal wires in the bands or more tracks.
- The worst static drop is now at the top's own cells: 1.68% on VDD, among
  the RX data buffers over slice 6's north edge, with 0.32 points of the
  top's 2% left. The bands' rails carry up to 5.4 um of their row's current
  to an M3 strap; a grid with M3 straps every 5.4 um did not route clean
  (run 025).
- The top's setup slack at sign-off is +14.0 ps (+31.0 ps in release 1.2).
  Its worst path runs from an AHB address input through three hold buffers
  that the ECO put on that port into `u_regs` (`ahb_haddr[3]` to
  `read_count[4]`).
- The flat check could spare 348 of a slice's 372 hold buffers (all 315 on
  input ports, which follow the slice's uniform input hold budget, R19) and
  583 of the top's 2,280, by the estimate of `make hold-buffers` (run 026).
- Survivors of sign-off's mutation check in run 026: two lost resets at the
  top and an early clock gate in the slice. Each is argued in
  [tb/README.rst](tb/README.rst); none is proved equivalent. The snoop
  arbitration order that survived an earlier draw is now caught by the
  bench's snoop merge bound.
- The random-address read stream gives about 800 beats per 1,000 cycles,
  because one full slice holds up the in-order ingress. This is a known limit
  of the plan, measured and reported, not a target.
- The bench's twelve runs take 42 to 50 s (50 s in the slice's run of run
  026, 42 s in the top's), over sign-off's 40 s advisory (a note, not a
  failure).
- The slice's setup slack fell from +125.2 ps to +89.7 ps with the chain
  order of run 017, and is +100.8 ps in release 1.3. The worst path of release
  1.2's layout (`u_entry.state[4]` to `u_entry.state[141]`, 24 cells) had the
  capturing flop clocked 31.5 ps before the launching one at SS; the release
  1.0 layout's path was not kept to compare, so the cause is not traced
  further.

## Building and testing

| command | what it does | time here |
|---|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutation checks on both levels, the slice through placement with its checks, equivalence of the placed slice, early sign-off of both levels, and the bad-input tests of the project's own checks | about 26 min (29 min at f95d9a5, beside a sign-off run) |
| `make model` | the two protocol models (Debian's `rumur`) and two broken variants that must fail, outside CI | about 2 min |
| `make slice` | the slice from RTL to GDS and its views for the top | about 3 min on 8 threads |
| `make top` | both levels from RTL to GDS (the slice first) | about 20 min on 8 threads from an empty build |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each (the slice's run beside the top's layout), and the project's own checks; each part's times go to `build/signoff.times` | 1 h 56 min (run 026, beside a landing check for 30 min; 2 h 28 min in run 024) |
| `make handoff` | the files of each level for chip integration in `build/handoff/`, from the layouts that passed sign-off (`make test-handoff` shows its checks failing on bad inputs) | about 3 min after `make signoff` (run 024; 2 min 44 s in run 019) |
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
