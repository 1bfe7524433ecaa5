Reference model and test cases
==============================

The reference model (``model/mre_model.py``) is a bit-exact description of
the engine in plain Python 3, written from the specification and the interface
description alone. It holds what the engine holds between commands: the
stored words of every read, the word counts, the started bits, the three drop
flags and the parameter entries. A run takes a START with ``N`` and the
THRESHOLD value and returns the 6,144 merged words, the entries and the result
registers. The formulas of the median, the estimator, the correction and the
merge are separate functions, so the self-test can check each of them by hand.

A full sector at ``READS`` = 5 takes about 0.4 s to capture and run, and the
whole set of cases is written in about 3 s.

Running
-------

=========================================  =============================================
command                                    result
=========================================  =============================================
``python3 model/test_model.py``            self-test, ends with ``N passed, N failed``
``python3 model/gen_cases.py``             writes every case to ``tests/cases/`` for
                                           ``READS`` = 5 and prints the figures below
``python3 model/gen_cases.py --reads 3``   the same for another ``READS`` (3 to 5)
``make cases``                             runs the generator with the default options
=========================================  =============================================

The generator is seeded, so it writes the same files on every run. Every file
starts with a comment line that names the command. The self-test covers the
formulas with worked values (median of two to five reads, ``R(Q)``, rounding
of negative values, ``W`` = 0 and ``SA`` = 0, threshold edges, the tie break),
the capture flags, the upset row, the ERASED count, and a corrupted merged
word that the comparison must reject.

Model behaviour
---------------

The capture rules below are those of the specification's capture section,
repeated here because the cases depend on them:

- A word with ``smp_start`` set restarts its read even when the count is
  already 6,144, so a full read can be captured again without a reset.
- The overflow, bad-index and unstarted flags are sticky. An accepted START
  copies them and then clears them, and a core reset or a BIST clears them
  with the counts and started bits.
- MASKED of a read at or above ``N`` is 0, because such a read writes no entry.
- A word with a read index of ``READS`` or more is a bad-index drop even with
  ``smp_start`` set.

The ``+sram_upset=ROW`` option of the testbench is modelled in the write path.
Every sample macro stores row ``ROW`` with bit 0 inverted, so words ``ROW``,
``ROW + 2048`` and ``ROW + 4096`` of every read fail parity and are invalid.

Case files
----------

Each case has its own directory under ``tests/cases/``. Every file is read
with ``$readmemh`` and holds one hexadecimal value per line.

===============  ============  ===================================================
file             lines         content
===============  ============  ===================================================
``config.hex``   5             ``N``, THRESHOLD, stimulus words ``S``, upset row
                               (0xFFFFFFFF for none), ``READS`` of the generation
``stim.hex``     ``S``         ``{start[39], read[38:36], data[35:0]}`` in the
                               order sent
``expect.hex``   6,144         merged words, byte ``i`` is sample ``i``
``status.hex``   19            COUNT_0 to COUNT_4, MASKED_0 to MASKED_4,
                               SEGMAP_0 to SEGMAP_7, CAPTURE
``entries.hex``  256 per read  parameter entries, read by read, for debugging
``erased.hex``   1             ERASED, the erasure flags (bit 7 of each byte) of
                               the 6,144 merged words
===============  ============  ===================================================

Registers of reads at or above ``READS`` read 0 in ``status.hex``. Lines of
``entries.hex`` for reads at or above ``N`` are 0 and do not reflect the
macros. The ``empty`` case has no stimulus, so its ``stim.hex`` holds only the
comment line. ``erased.hex`` is read by the revision B testbench alone, which
also checks it against the flags in ``expect.hex``.

Every case starts from a core reset, with two exceptions. ``short`` runs right
after ``full3`` with no reset between, so that the words of ``full3`` stay
above the counts of the shorter reads. The model checks on every generation
that ``short`` gives the same output there as on macros filled with random
words. ``empty`` may also follow a BIST instead of the reset. THRESHOLD is the
default 0x40C in every case.

Cases
-----

The rereads are synthetic read-channel samples. One band-limited random
signal per sector, with a peak amplitude of 16 to 20 codes around code 32,
is shared by the reads of that sector. Each read gets its own gain
(0.88 to 1.12), baseline offset (up to 3 codes) and noise. Thermal asperities
are baseline steps of 8 to 25 codes that decay over a few hundred samples, and
dropouts let the amplitude fall to 10% to 40% over a few hundred samples. The
samples are clipped at codes 0 and 63.

=========  ===  =====================================================================
case       N    stimulus
=========  ===  =====================================================================
full5      5    five full rereads, one to three asperities and up to two dropouts
                each
full3      3    three full rereads of another sector, defects as in full5
short      4    read 0 full, read 1 ends at 3,001 words, read 2 sends 6,200 words,
                read 3 sends 1,536 words with no ``smp_start``, and 30 words with
                read index 5 to 7 placed among them
n1         1    one full reread, whose merged samples equal twice its codes
n2         2    two clean rereads, read 1 with one asperity of 28 codes
flat       3    flat segments (10 to 12, 100, 201), segments where the reads
                disagree by 16 codes with no net offset (40, 41, 150), a segment
                where only read 0 is unmasked (70), read 2 flat alone (180), and a
                segment flat in its first half (220)
upset      3    three full rereads, run with ``+sram_upset=100``
empty      5    no stimulus, every merged sample is an erasure
=========  ===  =====================================================================

The figures of each case at ``READS`` = 5, from the generator's own run:

=========  ========  =======  ======================  ============  =========
case       words     dropped  masked segments by      segments in   erasures
           sent               read                    SEGMAP
=========  ========  =======  ======================  ============  =========
full5      30,720    0        8, 3, 8, 8, 10          32            0
full3      18,432    0        11, 5, 8                24            0
short      16,911    1,622    3, 133, 5, 256          256           96
n1         6,144     0        0                       0             0
n2         12,288    0        3, 3                    3             384
flat       18,432    0        5, 6, 7                 7             1,152
upset      18,432    0        6, 3, 11                20            18
empty      0         0        256, 256, 256, 256,     256           36,864
                              256
=========  ========  =======  ======================  ============  =========

Notes on the figures:

- ``short`` drops 30 words for a bad index, 1,536 unstarted words and 56
  words of read 2 as overflow. Read 3 has count 0, so all its segments are
  masked and SEGMAP is full. Past word 3,001 only reads 0 and 2 are valid, and
  an asperity there masks both of them (segments 165 and 166).
- ``n2`` erases segments 83 to 85, where the asperity masks both reads.
- ``flat`` erases the five flat segments and the three segments of
  disagreement, 8 segments of 144 samples. Segment 70 carries read 0 alone
  with weight 15.
- ``upset`` erases words 100, 2,148 and 4,196, whose stored words fail parity
  in every read.

At ``READS`` below 5 a case runs with ``N`` limited to ``READS`` and sends no
rereads for the missing reads. In ``short`` the words of read 3 then count as
bad-index drops.
