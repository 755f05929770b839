# Sample width study

The search's sample width is a build parameter of 10 or 8 bits. This study runs every job of the generated cases through the model at both widths and compares the results. It also evaluates each index's returned vectors with the standard's eight-tap prediction, to show how often the bilinear decision picks the index that an eight-tap evaluation of the same vectors would pick. It ran on the model of commit d0ea87c:

```
make -C model study
python3 tools/gen_cases.py --study build/study
python3 tools/gen_cases.py --long build/cases
build/model/width_study tests/cases/*.case build/study/*.case
build/model/width_study build/cases/full_ra_1080p_{16x16,64x4,128x128,mixed}.case
build/model/width_study build/cases/full_ld_1080p_{16x16,mixed}.case build/cases/full_ra_1080p_five_index.case
```

The cases are the 13 committed ones, the three textured cross-fades of `gen_cases.py --study` and seven of the 1080p rate cases, all with seed 1. The textured fades change the share of two textures unevenly between the pictures, so that index 4 fits the left half of a low-delay picture and index 3 the right half.

## Figures

| Column | Meaning |
|---|---|
| Jobs with a choice | Searched jobs that test more than one index |
| Same index | Share of those jobs whose 8-bit index equals the 10-bit one |
| Cost ratio | 10-bit Js of the 8-bit result's index and vectors over the 10-bit result's Js, mean, 99th percentile and largest, over every searched job |
| Eight-tap pick | Share of the jobs with a choice where the bilinear decision picks the index with the lowest eight-tap cost `16 * SAD + LAMBDA * Rb` of the same context's vectors, at 10 and at 8 bits |
| Eight-tap loss | Mean eight-tap cost of the picked index over the lowest eight-tap cost, at 10 and at 8 bits |

| Cases | Jobs with a choice | Same index | Cost ratio mean | 99th | Largest | Eight-tap pick, 10 / 8 bits | Eight-tap loss, 10 / 8 bits |
|---|---|---|---|---|---|---|---|
| Cross-fades and ramps, committed | 214 | 100.00% | 1.0024 | 1.040 | 1.052 | 100.0% / 100.0% | 1.0000 / 1.0000 |
| All 13 committed cases | 697 | 86.51% | 1.0047 | 1.111 | 1.322 | 87.2% / 85.5% | 1.0063 / 1.0070 |
| Textured fades, 3 cases | 1,059 | 99.62% | 1.0021 | 1.071 | 1.158 | 99.4% / 99.6% | 1.0001 / 1.0001 |
| full_ra_1080p_16x16 | 8,040 | 72.04% | 1.0045 | 1.065 | 1.170 | 82.3% / 77.8% | 1.0021 / 1.0031 |
| full_ra_1080p_64x4 | 8,100 | 74.01% | 1.0043 | 1.064 | 1.234 | 81.4% / 77.7% | 1.0022 / 1.0031 |
| full_ra_1080p_128x128 | 165 | 82.42% | 1.0008 | 1.022 | 1.043 | 82.4% / 75.8% | 1.0023 / 1.0039 |
| full_ra_1080p_mixed | 2,239 | 70.84% | 1.0052 | 1.113 | 1.402 | 81.3% / 75.6% | 1.0019 / 1.0031 |
| full_ld_1080p_16x16 | 8,040 | 71.32% | 1.0046 | 1.057 | 1.166 | 77.9% / 72.3% | 1.0074 / 1.0079 |
| full_ld_1080p_mixed | 2,289 | 71.60% | 1.0043 | 1.098 | 1.257 | 73.9% / 72.9% | 1.0067 / 1.0060 |
| full_ra_1080p_five_index | 8,040 | 70.15% | 1.0046 | 1.061 | 1.243 | 76.4% / 71.9% | 1.0075 / 1.0078 |

Some lines of the report:

```
case                           jobs  flag choice  index%   same%    ratio  ratio99 ratiomax worse better  tap10%   tap8%   loss10    loss8
full_ra_1080p_16x16            8160     0   8040   72.04   52.14  1.00454  1.06541  1.16990  3078    822   82.30   77.79  1.00210  1.00307
full_ld_1080p_16x16            8160     0   8040   71.32   45.69  1.00457  1.05740  1.16641  3463    962   77.87   72.31  1.00738  1.00787
textured_fade_ld_large          679     0    679  100.00   45.21  1.00223  1.06938  1.13038   273     98  100.00  100.00  1.00000  1.00000
```

## Findings

Where an unequal weight clearly fits, as in the cross-fades, the ramps and the textured fades, 8 bits return the 10-bit index on 98.3% to 100% of the jobs, and the bilinear decision picks the eight-tap index on 97% or more at either width. Indices 3 and 4 of the textured fades are picked as the eight-tap evaluation picks them.

On the 1080p streams of moving texture, where the indices' costs lie close together, the index agrees on 70% to 82% of the jobs with a choice. The 8-bit result costs 0.1% to 0.5% more on average under the 10-bit cost, 2% to 11% more at the 99th percentile and at most 40% more on one job. The index or a vector differs on 24% to 56% of all jobs, and in about one job in ten the 8-bit result is the cheaper one under the 10-bit cost, so part of the spread is the greedy search landing elsewhere rather than a loss of precision.

On the same streams the bilinear decision picks the eight-tap index on 74% to 82% of the jobs at 10 bits and on 72% to 78% at 8 bits. The picked index's eight-tap cost is on average 0.2% above the best in random access and 0.6% to 0.8% with five indices. Narrowing the samples lowers the eight-tap agreement by 1 to 7 points and raises the mean eight-tap loss by at most 0.16 points.

## Not checked

The study measures the model only. No RTL ran at 8 bits, because the branch's RTL has no `SAMPLE_BITS` yet. The eight-tap figures evaluate the vectors that the bilinear search returned; they do not search with the eight-tap prediction. All content is generated texture with noise, with no camera sequence, and fades whose indices lie close together were not generated. The choice of width is not made here.
