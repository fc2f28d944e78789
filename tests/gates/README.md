# Gate-level simulations

Two short simulations run on the netlists that the flow writes. The scan shift run shifts a pattern through
every chain of the placed (later the routed) database. The four-state run takes the synthesized netlist through
the power-up reset and checks that no control output is unknown. Both are make targets in `mk/gatesims.mk` and
write only to `build/sims/`.

| target | input | tool | time | last line |
|---|---|---|---|---|
| `make scan-shift` | `SCAN_ODB`, default `build/flow/results/3_place.odb` | OpenROAD, Verilator | about 2 min | `SCAN SHIFT PASS` or `FAIL` |
| `make scan-shift-selftest` | the same, with chain 4 broken | OpenROAD, Verilator | about 2 min | `SCAN SHIFT SELFTEST PASS` or `FAIL` |
| `make reset-fourstate` | `RESET_NETLIST`, default `build/flow/results/1_synth.v` | Icarus Verilog | about 30 s | `RESET FOURSTATE PASS` or `FAIL` |
| `make reset-fourstate-selftest` | the same, with one reset removed | Icarus Verilog | about 30 s | `RESET FOURSTATE SELFTEST PASS` or `FAIL` |

Every target exits with 1 on a failure, and also on a missing input, a compile error, a time-out (600 s for
each simulation) or a run that ends without its verdict. For the routed design the scan run is given
`SCAN_ODB=build/flow/results/6_final.odb`. It reads the constraints from the `.sdc` file of the same name.

## Scan shift

`scan_trace.tcl` loads the database with the flow's libraries and functional constraints, writes a Verilog
netlist without the physical-only cells, and traces each chain from `scan_in[i]`. The trace follows the SI pin of
each SDFH flop and the D pin of each lockup latch, through any buffers and inverters that the placement repair
inserted, until it reaches `scan_out[i]`. It fails on a chain that branches, loops or ends at another port, and
on a scan flop that no chain reaches. It writes `scan_chains.txt` (chain, flops, lockup latches, inversion,
functional clocks) and `scan_elements.txt` (every element in order).

The stitching names the output net of each lockup latch like the latch itself (`scan_lockup_0`), which is not
legal Verilog. The trace renames such nets in the written netlist only and prints a warning. The database is
not changed.

The cell models come from the kit's typical Liberty files (`liberty_cells.py`): combinational functions, `ff`
and `latch` groups, and the clock gate's state table. The kit's own Verilog models are not used here because
Verilator evaluates their sequential primitives out of order (two scan flops in series behaved as one stage).
The register-file macro uses `views/fakeregfile_64x64.sv`. No cell needed a hand-written model.

The testbench holds scan_mode and scan_en at 1 and runs clk_ck at 200 MHz, so the clock generator puts every
register on clk_ck. It drives a pseudo-random word onto all 16 inputs for the longest chain plus 64 cycles.
`scan_check.py` then requires every output bit, once its chain is full, to equal the input of exactly the traced
number of cycles earlier, inverted when the chain holds an odd number of QN outputs and inverters. When a chain
fails, it searches for the length and inversion that the simulation shows and prints them.

Results on the placed database:

| chains | functional clocks | flops per chain | lockup latches | result |
|---|---|---|---|---|
| 0 to 3 | clk_ck | 973 or 974 | none | pass |
| 4 | clk_ck, clk_dfi | 973 | 1 | pass |
| 5 | clk_dfi | 974 | none | pass |
| 6 | clk_dfi, clk_fe | 973 | 1 | pass |
| 7 to 13 | clk_fe | 973 or 974 | none | pass |
| 14 | hclk | 125 | none | pass |
| 15 | clk_pt | 576 | none | pass |

All 14,331 scan flops are on a chain. The selftest swaps the scan inputs of the flops at positions 100 and 600
of chain 4 in a copy of the netlist. The flops between them then form a loop of their own, and the check
reports chain 4 at 474 flops against the traced 973 while every other chain passes.

Not covered: capture cycles (scan_en = 0 in scan mode), the change between scan and functional mode, unknown
values (Verilator has two states only), and timing, since the simulation has no delays. Shift timing is the
static timing analysis of the shift mode.

## Four-state reset

Icarus Verilog cannot compile the RTL's packed-array parameters, so the run uses the synthesized netlist. The
cells are the kit's own Verilog models (`kit_cells.py`), whose primitives propagate unknowns. The kit ships them
for RVT only, and the LVT and SLVT cells of the netlist take the same models under their own names. Registers
start unknown and are not initialized.

The testbench applies the power-up reset of the interface specification:

| item | setting |
|---|---|
| clocks | clk_ck 833 ps, hclk 2.5 ns, clk_pt 829 ps, each with its own phase, running from time 0 |
| rst_n | low for 128 clk_ck cycles from time 0 (the specification's minimum is 96) |
| phy_sync | one clk_ck cycle at cycle 80, inside its window that opens at cycle 60 |
| ahb_hresetn | low for 16 hclk cycles (minimum 8), released just after an hclk rising edge |
| dfi_init_complete | rises 128 clk_ck cycles after rst_n |
| other inputs | request valids 0, response and read-data ready 1, pt_in pseudo-random, scan_mode and scan_en 0 |
| run | 512 clk_ck cycles after rst_n rises |

The clock dividers have no reset, and in silicon they power up in some state and run. In a four-state
simulation an unknown divider never leaves that state, and the whole channel stays unknown. The testbench
therefore forces the D inputs of the two divider registers for the first clk_ck edge only, and runs once from
each of the four states. phy_sync then sets the phase as it does in silicon.

Outputs are sampled 1 ps after every falling edge of clk_ck. From clk_ck cycle 64 after rst_n falls, by which
time every domain is in reset, each control output must be 0 or 1 at every sample:

| control outputs |
|---|
| dfi_cs_n_p0, dfi_we_n_p0, dfi_wrdata_en_p0, dfi_wrdata_en_p1, dfi_rddata_en_p0, dfi_rddata_en_p1 |
| fe_wr_ready, fe_rd_ready, fe_wrsp_valid, fe_rdata_valid |
| ahb_hreadyout, ahb_hresp |

Data outputs may be unknown while their qualifier is 0, and are checked whenever it is 1 or unknown:

| data outputs | qualifier |
|---|---|
| dfi_address_p0 | dfi_cs_n_p0 = 0 |
| dfi_wrdata_p0, dfi_wrdata_mask_p0 | dfi_wrdata_en_p0 |
| dfi_wrdata_p1, dfi_wrdata_mask_p1 | dfi_wrdata_en_p1 |
| fe_wrsp_tag, fe_wrsp_fail | fe_wrsp_valid |
| fe_rdata_data, fe_rdata_last, fe_rdata_tag, fe_rdata_meta, fe_rdata_status | fe_rdata_valid |
| pt_out | always, since pt_in is known and two clk_pt cycles have passed |

ahb_hrdata is not checked, because no read transfer is made, and neither is scan_out, a test output. At the end
fe_wr_ready, fe_rd_ready and ahb_hreadyout must be 1, so a block that never leaves reset does not pass.

On the synthesized netlist every control output is known from clk_ck cycle 40 at the latest, and all four
divider starts pass. The scan-inserted netlist that `make scan-shift` writes also passes with
`RESET_NETLIST=build/sims/scan/scan_netlist.v` (about 70 s). The selftest gives the register behind
dfi_cs_n_p0 its own QN as D in a copy of the netlist, which removes its reset, and expects that output, and no
other control output, to fail from every divider start.

Not covered: traffic, resets in mid-traffic and resets of one domain alone (the testbench covers them on the
RTL), the macros' contents (they read unknown until written, which only reaches data outputs), and timing.
