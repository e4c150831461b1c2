# Block figures cases

Hand-made inputs of `flow/common/block_figures.tcl`, run by
`tests/block_figures_test.sh`. None comes from a run.

| file | what it holds | the check |
|------|---------------|-----------|
| `part_ok.json` | partition report: IR drop 0.39%, utilization 57.4%, die 141.696 x 114.48 um | passes |
| `top_ok.json` | top report: IR drop 0.80% | passes |
| `floorplan_summary.txt` | outline 141.696 x 114.48 um, planned utilization 53.4% and 54.9% | passes |
| `part_small.v` | pob_part: 8 cells (1 SLVT), 3 flops, 2 behind the clock gate and one on an AND of clk, 2 fillers, 1 tap, 1 macro | passes |
| `top_small.v` | pob_top: 4 cells, 1 gated flop, 8 partitions, u_part7 on a clock gate | passes |
| `top_ir_2p0.json` | top IR drop 2.0% | fails: over the top's 1.0% share |
| `part_ir_1p4.json`, `top_ir_1p2.json` | 1.4% and 1.2% | fail the 2.5% sum with both shares raised to 2.5% |
| `top_ir_missing.json` | no ir_drop_pct | fails: missing figure |
| `top_ir_text.json` | ir_drop_pct "n/a" | fails: unparsable figure |
| `top_truncated.json` | JSON cut short | fails: unparsable JSON |
| `part_slvt.v` | part_small.v with 5 of 8 cells SLVT: block 58.82% | fails: over 28% of cells |
| `part_garbled.v` | part_small.v with an instance without parentheses | fails: unparsed instance |
| `top_seven.v` | top_small.v with 7 partitions | fails: 8 expected |

Block figures of the good set: 8 x 8 + 4 = 68 cells, 8 SLVT (11.76%);
8 x 3 + 1 = 25 flops, 7 x 2 + 3 + 1 = 18 gated (72.00%); IR drop sum 1.19%.
