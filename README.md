# Lagos-MXU

Lagos-MXU is one matrix cluster of a data-center inference accelerator, built for ASAP7 at 1.125 GHz with OpenROAD-flow-scripts. It multiplies INT8 activation vectors by INT8 weight matrices whose bit-planes are stored in the bi-directional sparse form, so that no weight column costs more than four lane cycles. The cluster `mxu_cluster` holds four hardened copies of the tile `mxu_tile` (12 lanes of 24-bit shift-accumulators each, two index buffers and two activation SRAMs) around a spine with the weight and activation staging SRAMs, a 256-bit NoC ingress, a 128-bit result egress, a register port on its own clock and memory BIST for all 22 macros.

**Status: not signed off.** Both levels are synthesized at full size and placed on their designed floorplans. The tile has been through its clock tree and its global route, with no overflow and setup and hold met on global-route parasitics. Neither level is detail-routed, so every layout, timing, power and deck check of `signoff` is open and listed in `signoff/pending`.

![placed cluster](runs/mxu_cluster_placed.png)

## Targets and results

Figures come from the RTL and flow of commit ff7832b (unchanged in the RTL and flow since), through the check or run record named in the last column. SRAM timing rests on the kit's typical-only fakeram view with a 10% derate, so every slack is an estimate.

| target | limit | measured | state | source |
|---|---|---|---|---|
| group throughput (virus, reuse 3) | at most 40 cycles a group | 32.9 cycles a group (12 lanes) | met | `signoff --only bench`, `bench_group_cycles` |
| fill latency, no contention | at most 6 cycles | 5 cycles | met | `scripts/fill_latency.sh` |
| tile placed setup slack at SS | -44 ps (5% of the period) at placement | -2.3 ps | met | runs/tile_placement.rst |
| tile setup slack after the clock tree | 0 ps at sign-off | 0.0 ps setup, -10.9 ps hold at FF (placement parasitics) | open until routed | runs/tile_clock_tree.rst |
| cluster placed setup slack at SS | -44 ps at placement | 0.0 ps (-60.5 ps before the repair after legalization) | met | runs/cluster_placement.rst |
| setup and hold at 1.125 GHz, SS and FF, extracted | 0 ps | not measured | open | not routed |
| tile global route (a working gate before detailed routing) | no overflow, timing nearly met | 0 overflow, setup +0.06 ps, hold +10 ps | reached | runs/tile_global_route.rst |
| tile placed utilization | 53% | 52.5% | met | runs/tile_placement.rst |
| channel between tiles | at most 12 um | 5.42 um | met | runs/cluster_placement.rst |
| SLVT share | at most 35% of cells | 0% (the flow maps to LVT and RVT only) | met by construction, no script yet | flow/mxu_tile/config.mk |
| static IR drop at 1.25 x virus power | 3% (tile 0.8%, top 1.6% at 1 x) | not measured | open | not routed |
| tile cells | 52,000 ceiling, 26,000 estimate | 39,068 after synthesis | within ceiling | runs/tile_placement.rst |
| top cells of its own | 32,000 ceiling, 16,000 estimate | 22,455 after synthesis | within ceiling | runs/cluster_placement.rst |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 (cluster), 27 of 30 and 17 of 20 (tile) | met | `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.8% and 99.7% (cluster), 99.7% and 99.6% (tile) | met | `signoff --only coverage` |

## What is closed and what is open

Closed: the interface and specification, the reference model, the RTL of both levels at full size, the self-checking testbench with its twelve runs (including the virus workload, each reset alone in mid-traffic and the address wraps), mutants and coverage at both levels, the four-state reset check, the fill-latency probe, constraints for `func` and `shift` at both levels, the floorplans, grids and scan stitching of both levels, and placement within 5% of the period at both levels.

Open, each with its row in `signoff/pending`: the cluster's clock tree, routing of both levels, GDS, final netlists and parasitics, sign-off timing at SS and FF, power and IR drop with the per-rail maps, DRC and LVS, gate-level simulation, equivalence, crossings on the final netlist, the scan shift simulation, flat timing across the hierarchy and the SLVT-share script. The tile's first detailed route was stopped in its second iteration at 12,618 violations, most on M2 (runs/tile_global_route.rst). RTL freeze is not declared yet.

## Use

The project needs the machine's installed tools: the `signoff` command (the project's sign-off; nothing here wraps or copies it), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys, OpenROAD, Verilator 5 and Icarus Verilog 13.

    make ci            # the checks of every landing (the test command)
    make check-rtl     # four-state reset check and fill-latency probe
    make tile-place    # tile through placement into build/
    make cluster-place # cluster through placement, on tile views from the tile's clock tree
    signoff run signoff/mxu_cluster.toml --only design,bench --out build/signoff/bench

`build/` is scratch and is not committed. Each flow stage reruns when the content of its inputs changes. `make ci` runs the sign-off command's lock, design, bench and mutants checks at both levels, the project's RTL checks, the tile's flow through global placement with the floorplan check, and `signoff run --early` at both levels; it took about 17 minutes on this machine. `make signoff` (every level to GDS, then the whole sign-off run) exists but has not been run through, since neither level is routed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the cluster testbench and the project's own models of the two SRAM macros |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated cases and the testbenches of the project's own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS configuration and the project's hooks, the pin-order files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, run records and layout pictures |
