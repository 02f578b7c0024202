# Dunedin-VXP

Dunedin-VXP is the ST 2110 reorder and repacketizing egress port of a broadcast IP router ASIC. Packets
arrive from the switch fabric over four planes, up to 0.5 us out of order. The port checks their
Ethernet, IPv4, UDP and RTP headers, stores the payload in a 768-word buffer, restores the RTP sequence
order of each of 256 flows, holds each packet until its release time against local PTP time, and sends
it to the MAC with new headers, one 384-bit word per cycle each way. The block is one flat level,
`dunedin_vxp`, in ASAP7 at 1.125 GHz, with 12 SRAM macros on an L-shaped die whose notch holds the
port's MAC.

![Routed layout of dunedin_vxp](doc/layout.png)

The design is not signed off. The table below gives each target of the specification against the
latest measured figure, with the run that made it (runs are listed in `runs/runs.rst`). Run J is the
layout of RTL 9709c13, at which the RTL is frozen (specification section 16), built with the flow of
7fd9028.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at SS, func and shift | slack >= 0 with 27 ps uncertainty, 5% OCV | +79.9 ps (func), +773.0 ps (shift) | sign-off slack, run J |
| hold at SS, TT, FF, both modes | slack >= 0 with 10 ps uncertainty | +2.1 ps worst (FF, both modes) | sign-off slack, run J |
| slew, capacitance, fanout, port buffers | no violation | 13 of 13 items pass | sign-off electrical, run J |
| core_clk skew over all sinks | 80 ps (design target 60) | 73.0 ps at SS, 62.2 at TT, 59.6 at FF | `scripts/clock_report.tcl`, run J |
| core_clk insertion delay | 350 ps (design target 300) | 326.2 ps at SS, 249.3 at TT, 210.0 at FF | `scripts/clock_report.tcl`, run J |
| SLVT share of instances | 25% | 5.7% of 165,393 | `scripts/vt_share.tcl`, run J |
| hold and delay cells, share of cell area | under 10% | 5.59% | `scripts/hold_share.tcl`, run J |
| static IR drop per rail | 3% | 2.06% VDD, 2.20% VSS on the routed block, 169 mW | sign-off ir, run J |
| equivalence, gate-level bench, LVS, supply grid, macros, crossings, netlist structure, power, constraints, clocks | pass | all pass | whole sign-off run of run J, before it was stopped at DRC |
| ingress and egress words per 1000 cycles | 1000 | 1000 and 1000; 1000 out with all flows in one row at 4 and 8 lanes | bench `test=workload`, `make lanes` |
| bench runs | all pass | 12 of 12 | sign-off bench check, bench of aad7a00 |
| coverage of lines and branches | 90% | 98.6% lines, 96.4% branches | sign-off coverage, bench of aad7a00 |
| mutants caught | 26 of 30, 14 of 20 | **25 of 30 (miss)**, 18 of 20 | sign-off mutants, bench of aad7a00 |
| global-route overflow, router markers | 0 | 0, 0 | run J |
| DRC, routing | no marker beyond a stock block's | pass (212 of 1,058 windows drawn), 5 of 5 | sign-off drc and routing, run J |

Hold cells by endpoint group in run J: SRAM input pins 0.64%, scan paths within one domain 3.93%,
functional paths 1.02%, cross-domain scan paths 0%. The synthesized design holds 136,040 instances and
41,521 flops, against the plan's estimate of about 50,000 and 17,000; the specification (section 15.4)
gives the reasons, and section 16 the frozen outline (an L in a 456.84 by 228.42 um box, 104,351 um2,
with 76,788 um2 of core). `runs/r08_clock_balance.rst` records run J. The open items stand in
`signoff/pending`: mutants (25 of 30 against 26), and the whole sign-off run, which the out-of-memory
killer stopped after 24 groups had passed, because sign-off's own process needs 39 GB at this size. The
remaining groups passed in runs of their own, so every group has been judged, but no single run has.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate, clock-mux and synchronizer wrappers |
| `tb/` | the self-checking top-level bench and its reference model |
| `model/` | Murphi models of the reorder window and its read-modify-write pipeline (`make -f model/Makefile model`) |
| `constraints/` | SDC for modes func and shift, and the flow's own |
| `flow/` | layout scripts: floorplan, power grid, scan, placement, clock tree, routing, clock balance, ECO, final and hand-off |
| `scripts/` | own measurements: clock skew and insertion, Vt share, hold cells, utilization, floorplan and scan checks |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification, the interface, the design review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | small bad inputs that the own checks must refuse, and the scan and reset benches |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the `signoff` command installed on the machine; only its verdict SIGNOFF PASS signs
the block off. The other tools are listed in `tools/README.rst`.

- `make ci` is the test command: sign-off's function checks (design, bench, coverage, mutants), the
  sustained-rate runs at 4 and 8 release lanes (`make lanes`), synthesis and the flow through placement
  with its own checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed
  layout, and each own layout check on its bad input.
- `make final` builds the routed block and its GDS; `make handoff` writes GDS, LEF, Liberty, netlist,
  SPEF and SDC; `make signoff` rebuilds everything and runs `signoff run signoff/dunedin_vxp.toml` and the
  own checks.
- At this size a whole sign-off run needs more than the 47 GB of the machine that built run J, because
  sign-off's own process holds 39 GB beside its tools. There the groups were run with `--only` and a
  folder of their own each (`--out`), as `runs/r08_clock_balance.rst` lists; only a whole run's verdict
  signs the block off.
- A stage is redone when the content of its inputs changes, so `build/` may be kept between checkouts.
