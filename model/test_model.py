import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import mre_model as model


def expect_equal(expected, actual, what):
    wrong = [index for index, (x, y) in enumerate(zip(expected, actual)) if x != y]
    if len(expected) != len(actual) or wrong:
        raise AssertionError("%s: %d of %d differ, first at %s" % (what, len(wrong), len(expected), wrong[:1]))


def codes_word(codes):
    return sum(code << (6 * i) for i, code in enumerate(codes))


def flat_sums(w, sd, sa, sm, se):
    return [(w, sd, sa, sm, se)] * model.SUBSEGMENTS


# STORED WORD

def test_stored_word():
    assert model.stored_word(codes_word([32] * 6)) == codes_word([32] * 6)
    assert model.stored_word(codes_word([0] * 6)) == (1 << 36) | (1 << 38)
    assert model.stored_word(codes_word([63, 32, 32, 32, 32, 32])) == codes_word([63, 32, 32, 32, 32, 32]) | (1 << 37)
    assert model.stored_word(codes_word([63, 33, 32, 32, 32, 32])) == codes_word([63, 33, 32, 32, 32, 32]) | (1 << 37) | (1 << 38)
    assert model.stored_word(codes_word([0, 63, 1, 1, 1, 1])) == codes_word([0, 63, 1, 1, 1, 1]) | (3 << 36)
    assert model.parity_good(model.stored_word(0x123456789))
    assert not model.parity_good(model.stored_word(0x123456789) ^ 1)


# MEDIAN

def test_median():
    assert model.median2([]) is None
    assert model.median2([-7]) == -14
    assert model.median2([3, -1]) == 2
    assert model.median2([5, -2, 7]) == 10
    assert model.median2([4, 1, 9, -3]) == 5
    assert model.median2([0, 10, -5, 3, 3]) == 6
    assert model.median2([-32, -31]) == -63


# ESTIMATOR

def test_entry_normal():
    # SD = -7 over one valid word: base truncates toward zero to -2
    sums = [(1, -7, 100, 100, 7)] + [(0, 0, 0, 0, 0)] * 5
    assert model.segment_entry(sums) == model.pack_entry(-2, 64, 14, 0x3E)
    assert model.unpack_entry(model.pack_entry(-2, 64, 14, 0x3E)) == (-2, 64, 14, 0x3E)

    # 24 words: SD 702, SA 1200, SM 1800, SE 852
    entry = model.segment_entry(flat_sums(4, 117, 200, 300, 142))
    assert model.unpack_entry(entry) == (9, 96, 10, 0)


def test_entry_empty_and_flat():
    assert model.segment_entry(flat_sums(0, 0, 0, 0, 0)) == model.pack_entry(0, 0, 0, 0x3F)
    assert model.segment_entry(flat_sums(4, 0, 0, 0, 0)) == model.pack_entry(0, 0, 0, 0x3F)
    assert model.segment_entry(flat_sums(4, 0, 0, 5, 0)) == model.pack_entry(0, 0, 0, 0x3F)


def test_entry_thresholds():
    # asperity at T * 6 * w = 288 is kept, 289 is masked
    kept = model.segment_entry([(4, 288, 100, 100, 288)] + flat_sums(4, 0, 100, 100, 0)[1:])
    cut = model.segment_entry([(4, -289, 100, 100, 289)] + flat_sums(4, 0, 100, 100, 0)[1:])
    assert model.unpack_entry(kept)[3] == 0
    assert model.unpack_entry(cut)[3] == 0x01

    # dropout when 8 * SA < F * SM
    kept = model.segment_entry([(4, 0, 50, 100, 0)] + flat_sums(4, 0, 100, 100, 0)[1:])
    cut = model.segment_entry([(4, 0, 49, 100, 0)] + flat_sums(4, 0, 100, 100, 0)[1:])
    assert model.unpack_entry(kept)[3] == 0
    assert model.unpack_entry(cut)[3] == 0x01

    # threshold register fields
    assert model.unpack_entry(model.segment_entry(flat_sums(4, 25, 100, 100, 0), threshold=0x401))[3] == 0x3F
    assert model.unpack_entry(model.segment_entry(flat_sums(4, 0, 49, 100, 0), threshold=0x00C))[3] == 0

    # gain saturates and weight bottoms out, with the dropout check off
    entry = model.segment_entry(flat_sums(4, 0, 10, 100, 24 * 16), threshold=0x00C)
    assert model.unpack_entry(entry) == (0, 255, 0, 0)


# CORRECTION

def test_correction_rounding():
    assert model.correct(0, 0, 64) == 0
    assert model.correct(0, 1, 64) == 0
    assert model.correct(0, 2, 64) == -1
    assert model.correct(-1, 0, 64) == -2
    assert model.correct(0, -2, 64) == 1
    assert model.correct(5, 3, 80) == (17 * 80 + 64) // 128
    assert model.correct(-32, 252, 255) == -64
    assert model.correct(31, -252, 255) == 63
    assert model.correct(20, 0, 0) == 0


# MERGE

def test_reciprocal():
    assert [model.reciprocal(q) for q in (1, 2, 3, 7, 15, 45)] == [65536, 32768, 21845, 9362, 4369, 1456]


def test_merge_rounding():
    assert model.merge_sample([(-1, 0, 1)]) == 63
    assert model.merge_sample([(-1, 0, 1), (0, 1, 1)]) == 64
    assert model.merge_sample([(-3, 0, 1), (0, 1, 1)]) == 63
    assert model.merge_sample([(63, 0, 15), (63, 1, 15), (63, 2, 15)]) == 127
    assert model.merge_sample([(-64, 0, 15)]) == 0
    assert model.merge_sample([(10, 0, 15)]) == 74


def test_merge_selection():
    assert model.merge_sample([]) == model.ERASURE
    assert model.merge_sample([(12, 0, 0), (-5, 1, 0)]) == model.ERASURE
    ranked = [(40, 0, 15), (-40, 1, 15), (2, 2, 5), (4, 3, 5), (6, 4, 5)]
    assert model.merge_sample(ranked) == 4 + 64
    assert model.merge_sample(ranked[:4]) == 3 + 64
    assert model.merge_sample(ranked[:3]) == 0 + 64


def test_tie_break():
    # With equal values the lower read sorts first, so k = 4 keeps reads 1
    # and 2. The reverse order would keep reads 0 and 1, both of weight 0.
    candidates = [(9, 3, 9), (5, 2, 9), (5, 1, 0), (5, 0, 0)]
    assert model.merge_sample(candidates) == 5 + 64
    candidates = [(1, 4, 0), (1, 3, 6), (5, 2, 6), (5, 1, 0), (5, 0, 0)]
    assert model.merge_sample(candidates) == model.ERASURE


# CAPTURE

def test_capture_flags():
    engine = model.Engine(5)
    assert engine.capture(False, 0, 1) == model.UNSTARTED
    assert engine.capture(True, 5, 1) == model.BAD_INDEX
    assert engine.capture(True, 1, 1) == model.STORED
    for _ in range(6143):
        engine.capture(False, 1, 2)
    assert engine.counts[1] == 6144
    assert engine.capture(False, 1, 3) == model.OVERFLOW
    assert engine.capture_register() == (1 << 1) | (1 << 9) | (1 << 16) | (1 << 17)

    assert engine.capture(True, 1, 4) == model.STORED
    assert engine.counts[1] == 1

    engine.bist()
    assert engine.counts == [0] * 5
    assert engine.capture_register() == 0
    assert engine.capture(False, 1, 5) == model.UNSTARTED

    engine.capture(True, 0, 1)
    engine.run(1)
    assert engine.capture_register() == 1

    engine.reset()
    assert engine.capture_register() == 0

    small = model.Engine(3)
    assert small.capture(True, 3, 1) == model.BAD_INDEX


def test_upset_row():
    engine = model.Engine(3, upset_row=100)
    for r in range(3):
        for a in range(model.SECTOR_WORDS):
            engine.capture(a == 0, r, codes_word([40, 24, 40, 24, 40, 24]))
    rows = [a for a in range(model.SECTOR_WORDS) if not model.parity_good(engine.samples[0][a])]
    assert rows == [100, 2148, 4196]
    result = engine.run(3)
    erased = [a for a in range(model.SECTOR_WORDS) if result.merged[a] == 0xC0C0C0C0C0C0]
    assert erased == rows
    assert result.erased() == 6 * len(rows)


# SECTORS

def test_single_read_doubles_codes():
    case = gen_cases.n1_case()
    result = gen_cases.run_case(model.Engine(5), case)
    codes = [(data >> (6 * i)) & 63 for _, _, data in case.stimulus for i in range(6)]
    merged = [(word >> (8 * i)) & 0xFF for word in result.merged for i in range(6)]
    expect_equal([2 * code for code in codes], merged, "n1")


def test_empty_after_bist():
    engine = model.Engine(5)
    gen_cases.run_case(engine, gen_cases.full_case("full3", 4002, 3, 5))
    engine.bist()
    result = engine.run(5)
    assert result.merged == [0xC0C0C0C0C0C0] * model.SECTOR_WORDS
    assert result.masked == [256] * 5
    assert result.segmap == [0xFFFFFFFF] * 8
    assert result.status_words()[:5] == [0] * 5
    assert result.erased() == model.SECTOR_SAMPLES


def test_short_after_full3():
    cases = {case.name: case for case in gen_cases.build_cases(5)}
    engine = model.Engine(5)
    gen_cases.run_case(engine, cases["full3"])
    after = gen_cases.run_case(engine, cases["short"])
    alone = gen_cases.run_case(model.Engine(5, fill_seed=7), cases["short"])
    expect_equal(alone.merged, after.merged, "short merged")
    expect_equal(alone.status_words(), after.status_words(), "short status")
    assert after.counts == [6144, 3001, 6144, 0, 0]
    assert after.capture == 0x7 | (1 << 10) | (1 << 16) | (1 << 17)


def test_erased_register():
    result = gen_cases.run_case(model.Engine(5), gen_cases.n1_case())
    assert result.erased() == 0

    # only bit 7 counts, one per byte
    result.merged = [0x80C0007F4000] + [0] * (model.SECTOR_WORDS - 1)
    assert result.erased() == 2
    result.merged = [0xFFFFFFFFFFFF] * model.SECTOR_WORDS
    assert result.erased() == 36864


def test_corruption_is_detected():
    # A wrong expectation must fail the comparison.
    case = gen_cases.n1_case()
    result = gen_cases.run_case(model.Engine(5), case)
    corrupted = list(result.merged)
    corrupted[3000] ^= 1 << 17
    try:
        expect_equal(corrupted, result.merged, "corrupted")
    except AssertionError:
        return
    raise AssertionError("a corrupted merged word passed the comparison")


def main():
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc(limit=-1)
        else:
            print("pass %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
