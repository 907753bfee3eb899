Reference model
===============

The reference model (model/gme_model.py) computes, bit for bit, every result
that Ashtarak-GME returns for a batch of candidates: the quantized final model,
its error, the pass count and the flags. It follows the rules of the interface
specification (doc/interface.rst) for quantization, refinement, the scoring
pass and the result layout, and the AV1 Bitstream & Decoding Process
Specification for the arithmetic. The testbench takes its expected results from
case files that the model writes, and the unit testbenches call the model's
functions directly. model/README.rst lists the scripts and the command line.

What the model computes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Step
     - Function
     - AV1 specification
   * - Quantization
     - ``quantize``: translation to 1/64 pixel, matrix terms to 2\ :sup:`-15`,
       each clamped to ±4096 steps
     - Sections 5.9.24 and 5.9.25 (representable values)
   * - Shear setup
     - ``setup_shear``, ``resolve_divisor``: alpha, beta, gamma, delta
       and the validity test
     - Sections 7.11.3.6 and 7.11.3.7
   * - Warp position
     - ``block_position``: ix4, iy4, sx4, sy4 of a block from the proxy model
     - Section 7.11.3.5
   * - Tile window
     - ``pass_descriptors``: window origin of each tile and the block
       descriptors
     - None (project rule)
   * - Prediction
     - ``warp_block`` (one block) and ``warp_blocks`` (vectorized)
     - Sections 7.11.3.1, 7.11.3.2 and 7.11.3.5
   * - Error and refinement
     - ``score``, ``refine``, ``run_batch``
     - None (project rule)

For 8-bit single-reference prediction the rounding variables are
InterRound0 = 3, InterRound1 = 11 and InterPostRound = 0, so a predicted pixel
is ``Clip1(Round2(sum, 11))`` of the vertical filter sum. The block warp
process rounds with plain ``Round2`` (an arithmetic shift), while the shear
setup uses ``Round2Signed``. The model keeps both as the specification writes
them.

Note that the phase-0 entry of Warped_Filters (row 64) is
(0, 0, 0, 127, 1, 0, 0, 0), not a unit impulse. The identity model, and any
model with a whole-pixel translation, therefore reproduces the reference only
where neighbouring pixels differ by little. On the ``reject`` case picture,
where source and reference are the same, the identity error is 430 and not 0.

The model also checks the tile window rule on every pass: each clamped sample
that a block reads must lie in its tile's 64x64 window at the clamped window
index. A model that broke the rule would raise an error. No valid quantized
model has been seen to do so (model/test_model.py tries random models on sizes
up to 1024x576).

Tables
------

model/av1_tables.py holds the constants of section 3 of the AV1 specification,
Div_Lut (257 entries, section 7.11.3.7) and Warped_Filters (193 rows of 8 taps,
section 7.11.3.5). model/gen_rtl_tables.py turns the two tables into the
constant-logic modules gme_div_lut and gme_warp_coef, in which tap t of a row is
the signed byte [8t+7:8t]. model/test_model.py checks that every filter row sums
to 128, that the [1, 2) rows repeat the [-1, 0) rows two taps to the right
(except at phase 0), that Div_Lut[i] is 2\ :sup:`22` / (256 + i) rounded, and
that the generated RTL holds the same figures.

Test pictures
-------------

The model and the testbench build the same pictures from a seed s and a source
offset (sdx, sdy). All arithmetic is on unsigned 32-bit integers and wraps.

::

    H(s, x, y) = h, where  h = (x * 73856093) ^ (y * 19349663) ^ (s * 83492791)
                           h = h ^ (h >> 13)
                           h = h * 0x5BD1E995
                           h = h ^ (h >> 15)
    P(s, x, y) = (((x * x + 3 * y * y) >> 5) + 2 * x + y + (H(s, x, y) & 15)) & 255

    reference   ref(x, y) = P(s, x, y)
    source      src(x, y) = P(s, x + sdx, y + sdy)

A source tile that reaches beyond the picture (x >= W or y >= H) carries
``H(s + 1, x, y) & 255`` there. Those pixels are never counted in the error.

Case files
----------

tests/cases/NAME.hex is read with ``$readmemh``. Its first line is a comment
that names the generator, and every further line is one 32-bit word in
hexadecimal.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Contents
   * - 0
     - Magic number 0x47434153
   * - 1, 2
     - Picture width and height in pixels
   * - 3
     - Seed s
   * - 4, 5
     - Source offset sdx, sdy
   * - 6
     - STEP register value
   * - 7
     - CTRL register value (bit 0 enable, bit 1 refine enable)
   * - 8
     - N, the number of candidates
   * - 9
     - M, the number of results (N plus the number of candidates with
       cand_last)
   * - 10 to 10 + 8N - 1
     - Candidates, 8 words each: wmmat[0] to wmmat[5], reference index,
       cand_last
   * - 10 + 8N to 10 + 8N + 8M - 1
     - Results in port order, 8 words each: res_data[31:0],
       res_data[63:32], and so on to res_data[255:224]

You regenerate every case with ``python3 model/gen_cases.py``, and
``python3 model/gme_model.py check tests/cases/*.hex`` recomputes the results
of existing files. The table gives the passes that ``gen_cases.py`` printed and
its cycle estimate of (tiles x 512 + 300) cycles a pass, for two filter pairs.

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 10 20

   * - Case
     - Picture
     - Candidates
     - Passes
     - Cycles (estimate)
   * - workload
     - 960x540
     - One small affine model without refinement, then the identity
     - 2
     - 523,000
   * - refine
     - 96x64
     - Two refined models, step 256; trials are kept, and wmmat[3] and
       wmmat[5] of the second sit at their clamps, so three of its trials
       are skipped
     - 32
     - 108,000
   * - refine_step1
     - 64x64
     - One refined model with step 1 and wmmat[2] at its clamp; 13 of 16
       trials are skipped
     - 5
     - 12,000
   * - stall
     - 64x64
     - Two batches: refined models, three rejected ones (two back to back,
       one last of its batch), identities
     - 53
     - 124,000
   * - reject
     - 64x64
     - Both validity conditions just failed and just met, two more invalid
       shears, wmmat[3] just past its clamp, and the filter phases at the
       shear limit, without refinement
     - 6
     - 14,000
   * - divisors
     - 64x64
     - 98 rejected models, one for each divisor table entry that wmmat[2] can
       reach
     - 0
     - 2,000
   * - edges
     - 100x70
     - Zoom, translations and shears that push blocks beyond every edge and
       corner, without refinement
     - 7
     - 45,000
   * - edges_frame
     - 960x540
     - A 9/8 zoom with a translation of -64 pixels, beyond all four edges,
       without cand_last
     - 1
     - 261,000
   * - short
     - 64x64
     - One model without refinement, then the identity
     - 2
     - 5,000

Kept trials and the ID
----------------------

The model also gives two register values that the testbench checks. Each
result records its refinement trials, and ``Result.kept`` counts those kept
because their error was lower, which is what the KEPT register counts from
release 1.4. ``gme_model.py kept`` prints the count of every result of a case
file, for example::

    python3 model/gme_model.py kept tests/cases/refine.hex
    tests/cases/refine.hex: 14 kept trials in 3 results: 8 6 0

Only the refine, settings_old, settings_edge_new and stall cases keep trials
(14, 8, 2 and 9). The identity result and rejected results keep none. For
release 1.4 the build writes these counts into a package of the testbench,
after it has checked that the model still gives every result of the case file.

``ID_VALUES`` holds the ID register of each release, which ``gme_model.py id``
prints.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Release
     - ID
     - Revision
   * - 1.0
     - 0x474D4501
     - 0x01
   * - 1.1, 1.2, 1.3 and 2.0
     - 0x474D4502
     - 0x02
   * - 1.4
     - 0x474D4503
     - 0x03
