# Scan flush

We flush every scan chain of a gate-level netlist in zero-delay simulation and compare
what comes out of each `scan_out` with what went into its `scan_in`. The sign-off command
does not trace chains, so this is the project's own check of the stitching at both levels.

The netlist is simulated in Verilator with these models:

- Standard cells from the kit's typical Liberty, read by Yosys `read_liberty` and written
  out as behavioural Verilog under `build/`. The two clock gates have no function in the
  Liberty and are skipped there.
- `sg13g2_slgcp_1` from the project's own model in `tb/cells`.
- SRAM macros as empty stubs written from their Liberty. Their pins are in no chain, and in
  `test_mode` their enables are held low.

The bench holds `test_mode`, `scan_en` and the reset ports high and pulses every shift
clock together at 40 ns. Each chain gets its own pseudo-random pattern, the length of the
longest chain plus 64 bits, so that two crossed chains of equal length fail too. Registers
start from random values. For each chain the bench searches for the delay at which the
output repeats the input over every remaining bit (at least 32), and the chain passes only
if that delay equals its flip-flop count.

Before the simulation the script checks the chain report against the netlist. Every
flip-flop of the netlist, inside hardened blocks too, must be in exactly one chain, and
every entry must name a flip-flop or latch. A flip-flop left out is reported by name and
fails. Both levels have full scan, so no flip-flop is left out by rule.

## Use

| Target | Netlist | Chain report |
|---|---|---|
| `make scanflush-part` | `SCANFLUSH_PART_NETLIST`, default `build/srb_part/6_final.v` | `SCANFLUSH_PART_CHAINS`, default `build/srb_part/scan_chains.txt` |
| `make scanflush-top` | `SCANFLUSH_TOP_NETLIST` and the partition's netlist | `SCANFLUSH_TOP_CHAINS` and the partition's report |
| `make scanflush-cases` | The partition's netlist and the cases below | The partition's report |

`SCANFLUSH_PART_DB` (or `SCANFLUSH_TOP_DB`) names a database instead, whose netlist is
written next to the results, for example `SCANFLUSH_PART_DB=build/srb_part/4_scan.odb`.
`SCANFLUSH_PART_LENGTHS` (or `SCANFLUSH_TOP_LENGTHS`) gives the expected flip-flop count of
each chain, comma-separated. Without it the counts come from the chain report. The targets
do not run the flow, and a missing netlist or report fails. Results go to
`build/scanflush/<level>`, and the last line is `SCAN PASS` or `SCAN FAIL`.

The chain report has one line per element: chain, position, instance. At the top a line
may instead name a partition instance and one of its chains (`1 7 u_part0 0`), which is
expanded from the partition's report. Latches such as the lockup latches are listed but
add no cycle, so they are not counted in a chain's length.

## Cases

`make scanflush-cases` runs `cases.sh`, which breaks a copy of the netlist or report with
`break_chain.py` for each case in `tests/cases/scanflush` and expects the result given
there.

| Case | Change | Expected |
|---|---|---|
| `pair_top` | None. Two partition instances between top-level flops, lockup latches and a `reg_clk` chain, in the top's layout | `SCAN PASS` |
| `pair_crossed` | The last flops of top chains 1 and 2 swap scan inputs, so both keep their length | Chains 1 and 2 found none |
| `swap_across` | Flops of partition chains 1 and 2 swap scan inputs | Chains 1 and 2 fail |
| `swap_within` | Positions 10 and 20 of chain 0 swap scan inputs | Chain 0 found 10 flops short |
| `cut_input` | The scan input of chain 3, position 200, is tied low | Chain 3 found none |
| `scan_enable_low` | The scan enable of chain 2, position 50, is tied low | Chain 2 found none |
| `report_drop` | Chain 3, position 200, is left out of the report | Flip-flop in no chain, chain 3 one longer than expected |
| `report_repeat` | Chain 0, position 5, is listed again in chain 1 | Flip-flop in two chains |

## Limits

- The simulation has no delays, so it says nothing about hold on shift paths or about
  the need for a lockup latch. Those are timed in mode `shift`.
- Verilator has two states. An undriven scan input reads 0, which fails the chain, but an
  unknown value is never seen as such.
- All shift clocks are pulsed in phase. At the top, chain 0 on `reg_clk` shares no
  element with the `core_clk` chains, so their phase does not matter.
- The SRAM stubs drive nothing. A chain that passed through a macro output would fail
  here.

## Last run

`make signoff` at commit 97c9d6c flushed both final netlists (`6_final.v` of each level),
with the chain reports of their scan stages.

| Level | Chain | Flip-flops in report | Length found | Result |
|---|---|---|---|---|
| `srb_part` | 0 to 3 | 427, 427, 427, 426 | the same | PASS |
| `srb_top` | 0 (`reg_clk`) | 89 | 89 | PASS |
| `srb_top` | 1 to 4 | 2,386, 2,386, 2,386, 2,383 | the same | PASS |

Each top chain from 1 to 4 passes its own flops and chain `k - 1` of all four partitions,
with a lockup latch after each partition's exit (16 latches). All 2,802 flip-flops of the
top and 4 x 1,707 of the partitions are in exactly one chain. The top's flush took 44 s,
most of it in the Verilator build.
