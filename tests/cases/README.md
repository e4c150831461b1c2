# Case files

The transaction model writes these files: `python3 model/gen_cases.py`, and
the final revision's cases with `python3 model/gen_cases.py --cut-through`,
which runs the model with `rev="final"`.
Do not edit them by hand. The first line of each file is a `//` comment that
names the generator, the case and its seed. `$readmemh` skips it.

## Stimulus and expected stream

- `<case>.stim.hex`: the batches in assignment order, one 64-bit word a line.
- `<case>.exp.hex`: the batches in output order, one 64-bit word a line.
- Both lists end with `FFFFFFFFFFFFFFFF`.

| bits    | field                                                      |
|---------|------------------------------------------------------------|
| [63:56] | cluster, 0 to 7                                            |
| [55:40] | seq; bits [53:40] used (14 bits)                           |
| [39:24] | stim: length in beats, 1 to 1023; exp: beats that come out |
| [23:0]  | data seed                                                  |

The expected stream is the assignment order. A batch comes out whole, so its
beat count equals its length, unless it is truncated (project specification,
Reserve and truncation). A truncated batch of length L delivers n beats:
beats 0 to n-2, then beat L-1 with eob at 1. The base cases below truncate
nothing.

## Data and sideband of a beat

Beat i (0-based) of a batch of length L with seed s:

- data: word k (k = 0 to 7) at bits [32k+31:32k] is
  `mix32(((s << 8) ^ (i << 3) ^ k) mod 2^32)`;
- `mix32(x)`: `x ^= x >> 16; x = x * 0x7feb352d mod 2^32; x ^= x >> 15;
  x = x * 0x846ca68b mod 2^32; x ^= x >> 16`;
- eop: 1 if i = L-1; else 1 if `(mix32((s ^ 0xA5A50000 ^ i) mod 2^32) & 7) == 0`;
  else 0;
- eob: 1 on beat L-1 only;
- `sb = {eob, eop, seq[13:0]}`.

## Cases

| case          | clusters | batches | lengths (beats)            | first seq |
|---------------|----------|---------|----------------------------|-----------|
| part_workload | 0 only   | 150     | 1 to 64, mostly short      | 16300     |
| top_workload  | 0 to 7   | 320     | 1 to 64; runs of 16-beat batches alternating two clusters (DR-11) | 16200 |
| top_short     | 0 to 7   | 64      | 1 to 5                     | 0         |
| part_ct_drain | 0 only   | 60      | 1 to 900; one in ten 520 to 900 | 16350 |
| part_ct_long  | 0 only   | 36      | four heads of 600 to 1000, each followed by eight of 40 to 80 | 4000 |
| top_ct_long   | 0 to 7   | 16      | a head of 520 to 720 on four clusters, each followed by three of 4 to 40 | 16370 |

The three `_ct_` cases hold batches longer than the store. Their expected
stream is the final revision's, in which every batch comes out whole. On the
base revision the benches run the same stimulus and judge truncation by the
rules of the project specification, Reserve and truncation, instead of the expected counts.

part_workload and top_workload start their seq near 16383, so both wrap to 0
(project specification, Assignment and ordering). Every batch of
part_workload has at most 2R = 64 beats at the reset R of 32 blocks, so none
may be truncated.

## Data-function vectors

`datafn.vec.hex` holds 96-bit words, one a line, for a bench's check of its
own copy of the data function. It ends with 24 `F`.

| bits    | field                 |
|---------|-----------------------|
| [95:72] | seed s                |
| [71:56] | beat index i          |
| [55:48] | word index k          |
| [47]    | eop of beat i         |
| [46:32] | batch length L        |
| [31:0]  | data word k of beat i |
