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

**Release 1.6 passes sign-off at both levels.** It is commit 3b3f681, tagged
`v1.6`. One `make signoff` from a clean checkout of that commit, with an empty
build folder, rebuilt both levels from RTL to GDS and ended in SIGNOFF PASS
for the slice and for the top, with every one of the project's own checks
passing (run 029, 1 h 4 min on this machine). The RTL is that of release 1.5
(commit ae839ca, run 028), and every sign-off figure of both levels is that
release's. What changed is the bench. It checks the round-robin bounds of the
slices' picks in all eight slices at once, and holds the response pick at low
occupancy, where it catches release 1.5's surviving mutant in slice 1's
response pick (the top's mutants: 28 of 30, and 20 of 20 in control logic).
The specification now gives the credit-pool question bound of the two-level
round robin, the documents and comments count four flops in the two reset
synchronizers, and the plan's split by unit is of the current RTL
(`make unit-split`). The top's global route leaves 1 track over the reserve
at the first route and 4 after the repair, and setup at sign-off is +4.3 ps
at the top. What stays open is listed below.

## Targets and results

Figures come from run 029, the release run at 3b3f681, unless the last column
names another (runs table in [runs/runs.csv](runs/runs.csv), records in
`runs/`, sign-off figures in [runs/signoff.csv](runs/signoff.csv)). Figures
that rest on the register files are estimates, because those macros have a
typical timing view only. RTL: commit aaf8c67 (frozen at 20a8ab3, then
changed at 948c3cd and aaf8c67; see below).

| target | limit | slice `rnf_slice` | top `sawatch_rnf` | from |
|---|---|---|---|---|
| request latency, cluster to TXREQ flit | at most 7 cycles | | 6 cycles (RTL and both netlists) | bench, `test=latency` |
| read stream at a 1,024-cycle round trip | at least 990 beats/kcycle | | 993 (round trip 1,025) | bench, `test=workload` |
| half reads, half writes, one request a cycle | at least 990 requests/kcycle | | 1,000 | bench, `test=mixed` |
| random-address read stream | reported (known limit) | | 801 beats/kcycle | bench, `test=random` |
| snoop against pending requests | one cycle | one-cycle decision over 64 entries | | `rnf_snoop`, `test=snoop` |
| setup at SS, 1111 ps, 5% OCV, 33 ps | slack at least 0 | +126.0 ps | +4.3 ps (flat over both levels +6.1 ps) | sign-off; own flat timing |
| hold, 8 ps uncertainty, SS and FF | slack at least 0 | +8.1 ps (FF) | +5.2 ps (FF; flat +3.7 ps) | sign-off; own flat timing |
| shift mode (100 MHz), hold | slack at least 0 | +10.1 ps (SS), +8.1 ps (FF) | +35.7 ps (SS), +5.2 ps (FF) | sign-off |
| clock insertion at any flop | at most 595 ps | 204 ps mean behind the slice pin (SS) | 544.5 ps at the latest flop, flat over both levels (SS) | sign-off; own clock-tree check |
| skew over all flops of the hierarchy | at most 100 ps | 27.3 ps inside the slice | 69.3 ps over all 93,193 flops, flat (SS; 60.0 ps at FF) | sign-off; own clock-tree check |
| registers on port paths | within 55.6 ps of the mean arrival | 11.9 ps | 29.2 ps (functional mode, SS) | sign-off clocks |
| utilization of the partition (routed) | 54% | 54.60% | | own layout-targets check |
| outline | at most 14,600 um2 slice, 165,500 um2 top | 14,465.7 um2 | 163,872.7 um2 (547.78 x 299.16 um) | sign-off goals |
| channels between slices | at most 12 um | | 5.40 um (columns), 11.88 um (rows) | own layout-targets check |
| SLVT share of instances | at most 25% | 0% | 0% (of 324,541 cells in the engine) | own layout-targets check |
| layers | slice M1-M6, top M1-M7, power M8-M9 | M1-M6 | M1-M7 signals, M7-M9 mesh | sign-off routing |
| static IR drop at the workload's power | 1% slice, 2% top (3% in all) | 0.89% VDD, 0.87% VSS | 1.59% VDD, 1.41% VSS (engine 526 mW) | sign-off |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| global route of the top, tracks over the adjusted capacity | none (closure goal) | | 1 at the first route, 4 after the repair (16 and 7 in release 1.4, 43 and 28 in release 1.3, 1,367 and 1,195 in release 1.0) | flow logs, runs 027 to 029 |
| cells (synthesis) | 26,000 slice, 16,000 top (estimates) | 29,997 | 38,010 (queues and line stages kept) | sign-off size; the plan, Sizes |
| cells (placed, without fill) | | 35,411 (361 hold buffers) | 63,445 (2,315 hold buffers) | `make cell-counts` |
| mutants caught | at least 85% of all, 70% of control | 30 of 30, 19 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| coverage | 90% lines and branches | 100% lines, 100% branches | 100% lines, 100% branches | sign-off coverage |

## What is closed and what is open

Closed:

- The specification (doc/interface.rst), the plan with its size breakdown
  by unit, the slice ports with their budgets, the design review (R1 to R27),
  the integration notes and the tracker rebank note are written. The two
  protocol models pass (`make model`), each broken variant that shows a rule
  to be needed fails as it must, and the five counterexamples of the first
  models are replayed by the bench.
- The RTL of both levels is complete at full size. It was frozen at 20a8ab3,
  and changes followed for findings. At aaf8c67 four picks of each slice
  became round robin (R26) and `ahb_hreadyout` came to be driven by flops
  (R27). At 948c3cd: every request flit
  now carries Size 6 (second review, R16), and the top sets the CompAck
  opcode at its TXRSP port register instead of staging the slices' constant
  opcode pins. All 64 register files are the listed 32x46 and 128x64 macros;
  the withdrawn 64x64 macro is dropped from the kit's list by script, and the
  release's netlists, DEFs and GDS hold none (`make rebank-report`).
- The bench passes all twelve runs on the RTL and on both netlists, with the
  latency, read-stream and mixed goals met. It checks the round-robin bounds
  of the TXREQ merge, of the snoop merge onto `cl_snp` and of the issue,
  response and CompAck picks in every slice (since release 1.6 in all eight
  at once, with low-occupancy steps for the response pick, and since commit
  38d7979 for the other two picks as well), and that the control outputs
  change only just after a clock edge through a reset.
- Both levels are routed with no violation, filled and merged to GDS, and
  their sign-off runs in the release run end in SIGNOFF PASS.
- The project's own checks (`make own-checks`) pass on the release layouts:
  flat setup +6.1 ps and hold +3.7 ps across the hierarchy, insertion at
  most 544.5 ps and skew 69.3 ps over all 93,193 flops, the layout targets,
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
  levels now does the same (run 023). The engine holds 5,203 hold buffers
  (8 x 361 + 2,315) instead of 24,754 in release 1.0.
- The nets that cross a slice are buffered at their driving end, which
  cleared the mouth of the row channel (run 018, R22).
- The bands' vertical power straps are on M3, which a rail reaches through
  one via, so no strap closes part of M4 along the band any more (run 025,
  R25).
- `make signoff` was run from a clean checkout at 9fc533a (run 015), where it
  reproduced run 012's recorded figures exactly, and at releases 1.0 (run
  016), 1.1 (run 019), 1.2 (run 021), 1.3 (run 024), 1.4 (run 026), 1.5
  (run 028) and 1.6 (run 029).
- `make handoff` writes the views for chip integration from the layouts that
  passed sign-off, and every stage, view and merge is rebuilt by the content
  of its inputs.
- The landing check (`make test`) passes from a clean checkout.

Open:

- Separate data and response (DataSepResp with RespSepData) are not taken:
  the home nodes must answer this engine's reads with CompData (second
  review, R17). The bench run that checks it fails and is listed in
  [signoff/pending](signoff/pending).
- Global routing of the top leaves 1 track over its adjusted capacity at
  the first route and 4 at the route after the repair (16 and 7 in release
  1.4, 43 and 28 in release 1.3, 1,367 and 1,195 in release 1.0). Every such
  gcell edge still has free tracks, and detailed routing closes with no
  violation, but the count is not zero. The router ends its rounds once no
  edge is short of real tracks (run 022), so the count moves with every
  placement, and a zero with margin still needs fewer horizontal wires in
  the bands or more tracks.
- The worst static drop of the top is 1.59% on VDD (11.1 mV at a slew
  buffer of the north band over slice 5) and 1.41% on VSS, with 0.41 points
  of the top's 2% left (runs 028 and 029). The bands' rails carry up to
  5.4 um of their row's current to an M3 strap; a grid with M3 straps every
  5.4 um did not route clean (run 025).
- The top's setup slack at sign-off is +4.3 ps (+14.0 ps in release 1.4).
  Its worst path runs from `cl_req_payload[59]` through the port's input
  buffer and a hold buffer that the ECO put on that port into
  `u_ingress.ready` (run 027).
- The flat check could spare 336 of a slice's 361 hold buffers (all 293 on
  input ports, which follow the slice's uniform input hold budget, R19) and
  941 of the top's 2,315, by the estimate of `make hold-buffers` (run 027).
- Survivors of sign-off's mutation check in run 029: the two lost resets at
  the top (`ack_sent` and `dispatch`) and the early clock gate in the slice,
  each argued in [tb/README.rst](tb/README.rst) (none is proved equivalent).
  Release 1.5's survivor in slice 1's response pick is caught by the bench's
  group steps. Since commit 38d7979, after the release, the issue and
  CompAck picks have group steps too, checked with copies of the design. The
  landing check at e406ba4 ran sign-off's mutation check on that bench: 28 of
  30 and 20 of 20 at the top, and 30 of 30 and 19 of 20 in the slice, with
  the same three survivors. No release run has used it yet.
- A lost reset of `snp_any` in the receive demultiplexer, which is not in
  sign-off's draws, passed every run of the bench until commit 1fa3678,
  after release 1.6. The `reset` run now resets the engine in the cycle
  after a snoop flit and then needs a snoop to each slice answered, and it
  fails on a copy of the design without that reset (see the testbench
  notes, Mutants). No release run has used it yet. In the landing check at
  569ac01 sign-off's mutation check caught 28 of 30 and 20 of 20 at the top,
  and 30 of 30 and 19 of 20 in the slice, with the same three survivors.
- The random-address read stream gives about 800 beats per 1,000 cycles,
  because one full slice holds up the in-order ingress. This is a known limit
  of the plan, measured and reported, not a target.
- The bench's twelve runs took 41 s in the slice's run of run 029 (beside
  the top's layout and a landing check) and 46 s in the top's, against
  sign-off's 40 s advisory (a note, not a failure). The group steps of
  commit 38d7979 added about 8 s, and they took 51 s inside the landing
  check at e406ba4. On the machine that runs this project now the twelve
  runs take 55 s alone at 1fa3678 (26 s of it in `backpressure`), and 71 s
  and 101 s in the top's and the slice's sign-off runs of the landing check
  at 569ac01.
- `backpressure` at seed 4, which sign-off does not run, misses its first
  phase's drain limit of 2,000 cycles. The engine keeps the specification's
  bounds in that run: a chain of 20 requests to two colliding lines of one
  slice had 18 links left when the traffic stopped, and each link costs a
  round trip to the fabric model. The limit is not derived from the
  specification (see the testbench notes, Other seeds).

## Building and testing

| command | what it does | time here |
|---|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutation checks on both levels, the slice through placement with its checks, equivalence of the placed slice, early sign-off of both levels, and the bad-input tests of the project's own checks | about 35 min on the machine that runs this project now (34 min 59 s at 569ac01; 20 min 52 s at 3b3f681 on the earlier machine) |
| `make model` | the two protocol models (Debian's `rumur`) and two broken variants that must fail, outside CI | about 2 min |
| `make slice` | the slice from RTL to GDS and its views for the top | about 1.5 min on 8 threads |
| `make top` | both levels from RTL to GDS (the slice first) | about 11 min on 8 threads from an empty build |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each (the slice's run beside the top's layout), and the project's own checks; each part's times go to `build/signoff.times` | 1 h 4 min (run 029, beside a landing check for 21 min; 2 h 16 min in run 028) |
| `make handoff` | the files of each level for chip integration in `build/handoff/`, from the layouts that passed sign-off (`make test-handoff` shows its checks failing on bad inputs) | about 3 min after `make signoff` (run 024; 2 min 44 s in run 019) |
| `make own-checks` | the project's own checks: flat timing, clock insertion and skew, layout targets, scan shift, four-state reset | 2 min |
| `make unit-split` | synthesized cells and flops of each level by unit, the plan's split, in `build/reports/units.*.txt` (`make test-unit-split` shows the count failing on bad netlists) | about 20 s on 4 threads |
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
