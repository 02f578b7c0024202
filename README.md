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
latest measured figure, with the run that made it (runs are listed in `runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at SS, func and shift | slack >= 0 with 27 ps uncertainty, 5% OCV | +83.0 ps (func), +768.3 ps (shift) | sign-off slack, run I |
| hold at SS, TT, FF, both modes | slack >= 0 with 10 ps uncertainty | +0.6 ps worst in func (FF); **-1.2 ps in shift at FF on 10 time-of-day inputs (miss)** | sign-off slack, run I |
| slew, capacitance, fanout, port buffers | no violation | 13 of 13 items pass | sign-off electrical, run I |
| LVS, supply grid, macros, routing, crossings, netlist structure, power | pass | all pass; 169.5 mW on the workload | sign-off, run I |
| core_clk skew over all sinks | 80 ps (design target 60) | **90.1 ps at SS (miss)**, 71.8 at TT, 61.6 at FF | `scripts/clock_report.tcl`, run I |
| core_clk insertion delay | 350 ps (design target 300) | 328.1 ps at SS, 249.6 at TT, 206.3 at FF | `scripts/clock_report.tcl`, run I |
| SLVT share of instances | 25% | 5.8% of 165,263 | `scripts/vt_share.tcl`, run I |
| hold and delay cells, share of cell area | under 10% | 5.55% | `scripts/hold_share.tcl`, run I |
| static IR drop per rail | 3% | 2.60% VDD, 2.29% VSS at the floorplan (estimate) | `flow/ir.tcl`, run P1 |
| ingress and egress words per 1000 cycles | 1000 | 1000 and 1000 | bench `test=workload` |
| bench runs | all pass | 12 of 12 | sign-off bench check |
| coverage of lines and branches | 90% | 98.6% lines, 96.6% branches | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | **23 of 30 (miss)**, 18 of 20 | sign-off mutants, bench of efe9725 |
| global-route overflow, router markers | 0 | 0, 0 | run I |

Hold cells by endpoint group in run I: SRAM input pins 0.63%, scan paths within one domain 3.89%,
functional paths 1.03%, cross-domain scan paths 0%. The synthesized design holds 136,040 instances and
41,521 flops, against the plan's estimate of about 50,000 and 17,000; the specification (section 15.4)
gives the reasons and the outline that follows from them (456.84 by 228.42 um). Run I is the layout of
commit 0bcd76c; `runs/r06_signoff.rst` records it and the whole sign-off run of run H before it. The
open items stand in `signoff/pending`. Sign-off's DRC and its IR drop on the routed block have not yet
been judged: a whole run of the routed block needs about 40 GB and was stopped by the out-of-memory
killer when a CI test ran beside it.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate, clock-mux and synchronizer wrappers |
| `tb/` | the self-checking top-level bench and its reference model |
| `model/` | Murphi models of the reorder window and its read-modify-write pipeline (`make -f model/Makefile model`) |
| `constraints/` | SDC for modes func and shift, and the flow's own |
| `flow/` | layout scripts: floorplan, power grid, scan, placement, clock tree, routing, ECO, final and hand-off |
| `scripts/` | own measurements: clock skew and insertion, Vt share, hold cells, utilization, floorplan and scan checks |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification, the interface, the design review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | small bad inputs that the own checks must refuse, and the scan and reset benches |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the `signoff` command installed on the machine; only its verdict SIGNOFF PASS signs
the block off. The other tools are listed in `tools/README.rst`.

- `make ci` is the test command: sign-off's function checks (design, bench, coverage, mutants), synthesis
  and the flow through placement with its own checks, equivalence of the placed netlist with the RTL,
  the early sign-off of the placed layout, and each own layout check on its bad input.
- `make final` builds the routed block and its GDS; `make handoff` writes GDS, LEF, Liberty, netlist,
  SPEF and SDC; `make signoff` rebuilds everything and runs `signoff run signoff/dunedin_vxp.toml` and the
  own checks.
- A stage is redone when the content of its inputs changes, so `build/` may be kept between checkouts.
