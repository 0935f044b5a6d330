import os
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

try:
    import make_cases
    import wvac_model as model
    from wvac_model import CLEARED, Vector, pixel_index, location, global_bank, cycle_count, run
except Exception:
    traceback.print_exc(limit=1, file=sys.stdout)
    print("0 passed, 1 failed")
    sys.exit(1)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def vector(lanes, tile_end=False):
    lane_en = 0
    pixels = [0] * 16
    words = [0] * 16
    for lane, pixel, word in lanes:
        lane_en |= 1 << lane
        pixels[lane] = pixel
        words[lane] = word
    return Vector(tile_end, lane_en, tuple(pixels), tuple(words))


def word(depth, primitive):
    return depth << 32 | primitive


def stored(result, tile, x, y):
    beat = y * 4 + x // 8
    return result.tiles[tile][beat] >> 64 * (x % 8) & CLEARED


def shown(value):
    return f"{value:#x}" if isinstance(value, int) and value > 255 else repr(value)


def expect(actual, wanted, what):
    if actual != wanted:
        raise AssertionError(f"{what}: got {shown(actual)}, expected {shown(wanted)}")


# MAPPING
@test
def mapping_examples():
    expect(location(pixel_index(0, 0)), (0, 0, 0), "pixel (0, 0)")
    expect(location(pixel_index(5, 3)), (1, 2, 1), "pixel (5, 3)")
    expect(location(pixel_index(22, 9)), (2, 0, 21), "pixel (22, 9)")
    expect(location(pixel_index(31, 31)), (3, 2, 63), "pixel (31, 31)")
    expect(global_bank(pixel_index(5, 3)), 6, "global bank of (5, 3)")


@test
def mapping_is_one_to_one():
    places = {(global_bank(p), model.word_address(p)) for p in range(model.PIXELS)}
    expect(len(places), model.PIXELS, "distinct (bank, word) places")
    for bank in range(16):
        expect(sum(1 for p in range(model.PIXELS) if global_bank(p) == bank), model.WORDS, f"pixels in bank {bank}")


@test
def aligned_blocks_hit_sixteen_banks():
    for block_y in range(8):
        for block_x in range(8):
            pixels = make_cases.block_pixels(block_x, block_y)
            expect(len({global_bank(p) for p in pixels}), 16, f"banks of block ({block_x}, {block_y})")
            expect(len({model.word_address(p) for p in pixels}), 1, f"word addresses of block ({block_x}, {block_y})")


@test
def beat_reads_two_banks_per_slice():
    seen = set()
    for beat in range(model.BEATS):
        pixels = model.beat_pixels(beat)
        seen.update(pixels)
        for slice_id in range(4):
            expect(model.slice_of(pixels[slice_id]), slice_id, f"beat {beat} low pixel slice")
            expect(model.slice_of(pixels[slice_id + 4]), slice_id, f"beat {beat} high pixel slice")
            reads = model.drain_reads(beat, slice_id)
            if reads[0][0] == reads[1][0]:
                raise AssertionError(f"beat {beat} slice {slice_id} reads bank {reads[0][0]} twice")
            address = (beat >> 4) << 3 | (beat & 3) << 1
            expect([r[1] for r in reads], [address, address | 1], f"beat {beat} slice {slice_id} word addresses")
    expect(len(seen), model.PIXELS, "pixels covered by the drain")


# CYCLE COUNT
@test
def cycle_count_examples():
    one_bank = [p for p in range(model.PIXELS) if global_bank(p) == 0][:16]
    expect(one_bank[:4], [pixel_index(0, 0), pixel_index(8, 0), pixel_index(16, 0), pixel_index(24, 0)], "bank 0")
    expect(cycle_count(vector([])), 1, "no lane")
    expect(cycle_count(vector([], tile_end=True)), 1, "bare marker")
    block = make_cases.block_pixels(3, 6)
    expect(cycle_count(vector([(i, block[i], 0) for i in range(16)])), 1, "aligned block")
    expect(cycle_count(vector([(i, pixel_index(9, 9), i) for i in range(16)])), 1, "16 lanes on one pixel")
    expect(cycle_count(vector([(i, one_bank[i], 0) for i in range(16)])), 16, "16 pixels in one bank")
    expect(cycle_count(vector([(i, one_bank[i], 0) for i in (2, 7, 11)])), 3, "3 enabled of 16 in one bank")
    expect(cycle_count(vector([(i, pixel_index(i, 4), 0) for i in range(16)])), 2, "16 pixels of a row")
    expect(cycle_count(vector([(i, pixel_index(i, 4), 0) for i in range(8)])), 1, "8 pixels of a row")
    expect(cycle_count(vector([(i, pixel_index(6, i), 0) for i in range(16)])), 4, "16 pixels of a column")
    lanes = [(i, pixel_index(0, 0), 0) for i in range(4)] + [(4, pixel_index(8, 0), 0), (5, pixel_index(8, 0), 0)]
    expect(cycle_count(vector(lanes)), 2, "two pixels of one bank on six lanes")
    lanes = [(i, pixel_index(0, 0), 0) for i in range(4)] + [(4, pixel_index(1, 0), 0)]
    expect(cycle_count(vector(lanes)), 1, "two pixels in two slices")


@test
def disabled_lanes_are_ignored():
    one_bank = [p for p in range(model.PIXELS) if global_bank(p) == 5]
    full = Vector(False, 0x0001, tuple(one_bank[:16]), tuple(word(1, i) for i in range(16)))
    expect(cycle_count(full), 1, "one enabled lane")
    result = run([full, vector([], tile_end=True)])
    expect(stored(result, 0, *model.pixel_xy(one_bank[1])), CLEARED, "pixel of a disabled lane")


# COMPARE
def tie_trace():
    pixel = pixel_index(4, 2)
    return [
        vector([(0, pixel, word(5, 9)), (1, pixel, word(5, 3))]),
        vector([(7, pixel, word(5, 1))]),
        vector([(2, pixel_index(6, 2), word(0xFFFFFFFF, 0))]),
        vector([(3, pixel_index(7, 2), CLEARED)]),
        vector([(4, pixel_index(5, 2), word(8, 8)), (6, pixel_index(5, 2), word(8, 8))], tile_end=True),
    ]


@test
def depth_rule_keeps_stored_word_on_tie():
    result = run(tie_trace())
    expect(stored(result, 0, 4, 2), word(5, 9), "lowest lane of equal depths, then kept on a tie")
    expect(stored(result, 0, 6, 2), CLEARED, "all-ones depth against a cleared pixel")
    expect(stored(result, 0, 7, 2), CLEARED, "all-ones word")
    expect(stored(result, 0, 5, 2), word(8, 8), "equal words")


@test
def word_rule_takes_lower_primitive_id():
    result = run(tie_trace(), rule="word")
    expect(stored(result, 0, 4, 2), word(5, 1), "lower ID wins a depth tie")
    expect(stored(result, 0, 6, 2), word(0xFFFFFFFF, 0), "all-ones depth with ID 0 against a cleared pixel")
    expect(stored(result, 0, 7, 2), CLEARED, "all-ones word")
    expect(stored(result, 0, 5, 2), word(8, 8), "equal words")


@test
def strictly_smaller_depth_replaces():
    pixel = pixel_index(30, 17)
    trace = [
        vector([(0, pixel, word(40, 0))]),
        vector([(0, pixel, word(41, 0))]),
        vector([(5, pixel, word(39, 7)), (3, pixel, word(39, 8))]),
        vector([], tile_end=True),
    ]
    expect(stored(run(trace), 0, 30, 17), word(39, 8), "lane 3 acts before lane 5")


# TILES
@test
def tiles_split_at_markers():
    pixel = pixel_index(13, 6)
    trace = [
        vector([(0, pixel, word(20, 1))]),
        vector([(1, pixel, word(10, 2))], tile_end=True),
        vector([(2, pixel, word(30, 3))]),
        vector([], tile_end=True),
        vector([], tile_end=True),
        vector([(3, pixel, word(1, 1))]),
    ]
    result = run(trace)
    expect(len(result.tiles), 3, "drained tiles")
    expect(stored(result, 0, 13, 6), word(10, 2), "marker lanes belong to the ending tile")
    expect(stored(result, 1, 13, 6), word(30, 3), "the next vector starts a cleared tile")
    expect(result.tiles[2], [(1 << 512) - 1] * 128, "an empty tile drains as all ones")
    expect(result.tiles[0][25] >> 320 & CLEARED, word(10, 2), "pixel (13, 6) is beat 25, pixel 5")
    expect(result.cycles, [1] * 6, "cycle counts")


@test
def vector_encoding():
    pixels = tuple(range(100, 116))
    words = tuple(word(lane, 0xA0 + lane) for lane in range(16))
    sample = Vector(True, 0x8001, pixels, words)
    value = model.encode_vector(sample)
    expect(value & CLEARED, word(0, 0xA0), "lane 0 word in bits 63:0")
    expect(value >> 960 & CLEARED, word(15, 0xAF), "lane 15 word in bits 1023:960")
    expect(value >> 1024 & 0x3FF, 100, "lane 0 pixel in bits 1033:1024")
    expect(value >> 1174 & 0x3FF, 115, "lane 15 pixel in bits 1183:1174")
    expect(value >> 1184 & 0xFFFF, 0x8001, "lane enables in bits 1199:1184")
    expect(value >> 1200, 1, "tile end in bit 1200")
    expect(model.decode_vector(value), sample, "decode")
    expect(len(f"{value:0304x}"), 304, "hex digits a line")


@test
def bad_inputs_are_rejected():
    for bad in (Vector(False, 1, (1024,) * 16, (0,) * 16),
                Vector(False, 1 << 16, (0,) * 16, (0,) * 16),
                Vector(False, 1, (0,) * 15, (0,) * 15),
                Vector(False, 1, (0,) * 16, (1 << 64,) * 16)):
        try:
            run([bad])
        except ValueError:
            continue
        raise AssertionError(f"accepted {bad!r}")
    try:
        run([], rule="id")
    except ValueError:
        return
    raise AssertionError("accepted an unknown compare rule")


# CASE FILES
@test
def case_files_are_current():
    cases = os.path.join(ROOT, "tests", "cases")
    generated = make_cases.all_case_files()
    # Other checks keep their own inputs beside these, so only folders with vectors are the model's.
    model_folders = [name for name in os.listdir(cases) if os.path.exists(os.path.join(cases, name, "vectors.hex"))]
    expect(sorted(model_folders), sorted(generated), "case folders")
    for name, files in generated.items():
        expect(sorted(os.listdir(os.path.join(cases, name))), sorted(files), f"files of {name}")
        for file_name, text in files.items():
            with open(os.path.join(cases, name, file_name), newline="") as handle:
                if handle.read() != text:
                    raise AssertionError(f"{name}/{file_name} differs from model/make_cases.py's output")


@test
def case_contents():
    counts = {}
    for name, build in make_cases.CASES.items():
        trace = build()
        result = run(trace)
        counts[name] = (len(trace), len(result.tiles), sorted(set(result.cycles)))
    expect(counts["aligned"], (512, 2, [1]), "aligned case")
    expect(counts["random_conflicts"][1], 3, "random_conflicts tiles")
    expect(counts["random_conflicts"][2], list(range(1, 17)), "random_conflicts cycle counts")
    if any(v.tile_end for v in make_cases.markers()[-5:]):
        raise AssertionError("the markers case must end with vectors after its last marker")
    expect(counts["markers"][1], 8, "markers tiles")


# TIE CASE
def deciding_bit(first, second):
    return ((first ^ second) & 0xFFFFFFFF).bit_length() - 1


@test
def tie_case_coverage():
    trace = make_cases.ties()
    expect(len(run(trace, rule="word").tiles), 7, "ties tiles")
    winners = set()
    merge_pairs = set()
    merge_bits = set()
    bank_ties = set()
    cleared = set()
    equal = set()
    store = [CLEARED] * model.PIXELS
    drained = False
    previous = set()
    for vector in trace:
        hits = {}
        for lane, pixel, value in vector.lanes():
            hits.setdefault(pixel, []).append((lane, value))
        one_cycle = cycle_count(vector) == 1
        for pixel, lanes in hits.items():
            values = [value for _, value in lanes]
            merged = min(values)
            if len(set(values)) < len(values):
                equal.add("lanes")
            if len(lanes) == 16 and len({value >> 32 for value in values}) == 1:
                winners.add((model.slice_of(pixel), values.index(merged)))
            if len(lanes) == 2 and values[0] >> 32 == values[1] >> 32 and values[0] != values[1]:
                (lower, _), (upper, _) = lanes
                level = (lower ^ upper).bit_length()
                upper_wins = values[1] < values[0]
                merge_pairs.add((model.slice_of(pixel), level, lower, upper, upper_wins))
                merge_bits.add((level, lower, deciding_bit(*values), upper_wins))

            # Back to back means that the vector before also took one cycle and wrote the same pixel.
            stored = store[pixel]
            path = "forward" if one_cycle and pixel in previous else "read"
            if merged == stored:
                equal.add(path)
            if stored == CLEARED and merged >> 32 == 0xFFFFFFFF:
                cleared.add((drained, global_bank(pixel), merged < stored))
            elif merged >> 32 == stored >> 32 and merged != stored and len(lanes) == 1:
                bank_ties.add((path, global_bank(pixel), deciding_bit(merged, stored), merged < stored))
            store[pixel] = min(merged, stored)
        previous = set(hits) if one_cycle else set()
        if vector.tile_end:
            store = [CLEARED] * model.PIXELS
            drained = True
            previous = set()

    expect(len(winners), 64, "slices and lanes that win a 16-lane tie")
    expect(len(merge_pairs), 4 * 120 * 2, "slices, merge pairs and winners of two-lane ties")
    expect(len(merge_bits), 4 * 8 * 32 * 2, "levels, lower lanes, ID bits and winners of two-lane ties")
    for path in ("read", "forward"):
        found = sum(1 for tie in bank_ties if tie[0] == path)
        expect(found, 16 * 32 * 2, f"banks, ID bits and winners of ties on the {path} path")
    for bank in range(16):
        for wanted in ((False, bank, True), (False, bank, False), (True, bank, True)):
            if wanted not in cleared:
                raise AssertionError(f"no tie against a cleared pixel in bank {bank}: {wanted}")
    if not any(not smaller for drained_before, _, smaller in cleared if drained_before):
        raise AssertionError("no all-ones word against a pixel cleared by a drain")
    expect(sorted(equal), ["forward", "lanes", "read"], "equal words")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=1, file=sys.stdout)
        else:
            passed += 1
            print(f"pass {function.__name__}")

    if passed == 0:
        failed += 1
        print("FAIL no test ran")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
