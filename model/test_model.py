# Kuusamo-CE reference model tests

import random

import pytest

import kuusamo_model as model
import make_cases

CASE_NAMES = ("basic", "offsets", "matched_edges", "burst", "mixed", "workload", "queue")
OFFSETS = range(0, 32, 4)
PAIRS = ((False, False), (False, True), (True, False), (True, True))


def block_with_range(rng, spread, leading=0):
    levels = [[rng.randint(0, spread) for _ in range(model.WORDS)] for _ in range(model.CHANNELS)]
    levels[leading][3] = 0
    levels[leading][40] = spread
    base = [rng.randint(0, 255 - spread) for _ in range(model.CHANNELS)]
    return [model.pixel_of([base[c] + levels[c][n] for c in range(model.CHANNELS)]) for n in range(model.WORDS)]


def image_rows(rng, pitch, tile_rows, spreads):
    rows = []
    for _ in range(tile_rows):
        rows += make_cases.band_rows(rng, pitch, spreads)
    return rows


def put_image(memory, surface, rows):
    for ty in range(len(rows) // model.TILE_SIZE):
        band = rows[model.TILE_SIZE * ty:model.TILE_SIZE * (ty + 1)]
        for tx in range(surface.pitch):
            model.write_tile(memory, surface, tx, ty, make_cases.image_tile(band, tx))


def surface_bytes(memory, surface, tiles):
    return [memory.read(surface.tile_address(tx, ty), model.TILE_BYTES) for tx, ty in tiles]


# block format

@pytest.mark.parametrize("spread, code", [(0, 0), (1, 0), (2, 1), (7, 1), (8, 2), (31, 2), (32, 3), (255, 3)])
@pytest.mark.parametrize("leading", range(4))
def test_code_at_range_boundaries(spread, code, leading):
    words = block_with_range(random.Random(spread * 4 + leading), spread, leading)
    assert max(model.channel_ranges(words)) == spread
    assert model.pick_code(words) == code


@pytest.mark.parametrize("code", range(4))
def test_round_trip_every_code(code):
    rng = random.Random(code)
    for spread in make_cases.SPREADS[code]:
        words = block_with_range(rng, spread)
        data = model.compress_block(words, code)
        assert len(data) == model.STORED_BYTES[code]
        assert model.decompress_block(data, code) == words


@pytest.mark.parametrize("code", range(3))
def test_unused_bits_are_zero(code):
    words = block_with_range(random.Random(7), make_cases.SPREADS[code][-1])
    data = model.compress_block(words, code)
    assert not any(data[model.padding_start(code):])
    assert any(data[model.padding_start(code) - 1:model.padding_start(code)])


def test_delta_bit_positions():
    words = [model.pixel_of((10, 20, 30, 40))] * model.WORDS
    words[29] = model.pixel_of((10, 20, 35, 40))
    bits = int.from_bytes(model.compress_block(words, 1), "little")
    assert bits & 0xFFFFFFFF == model.pixel_of((10, 20, 30, 40))
    assert bits >> (32 + (4 * 29 + 2) * 3) & 7 == 5
    assert bits >> 32 == 5 << ((4 * 29 + 2) * 3)


@pytest.mark.parametrize("code", range(3))
def test_bit_stream_follows_the_format(code):
    words = block_with_range(random.Random(20 + code), make_cases.SPREADS[code][-1])
    data = model.compress_block(words, code)
    width = model.DELTA_WIDTHS[code]

    def bit(i):
        return data[i // 8] >> (i % 8) & 1

    base = [min(model.channel(word, c) for word in words) for c in range(model.CHANNELS)]
    assert sum(bit(i) << i for i in range(32)) == model.pixel_of(base)
    for n, word in enumerate(words):
        for c in range(model.CHANNELS):
            start = 32 + (4 * n + c) * width
            delta = sum(bit(start + t) << t for t in range(width))
            assert delta == model.channel(word, c) - base[c]


def test_wider_delta_is_rejected():
    words = block_with_range(random.Random(1), 8)
    with pytest.raises(ValueError):
        model.compress_block(words, 1)


def test_corrupted_block_does_not_round_trip():
    words = block_with_range(random.Random(3), 20)
    data = bytearray(model.compress_block(words, 2))
    data[10] ^= 0x04
    assert model.decompress_block(bytes(data), 2) != words


def test_unused_bits_do_not_change_the_pixels():
    words = block_with_range(random.Random(4), 6)
    data = bytearray(model.compress_block(words, 1))
    data[model.padding_start(1):] = bytes(range(1, 29))
    assert model.decompress_block(bytes(data), 1) == words


# layouts

def test_linear_layout_is_row_order():
    for y in range(8):
        for x in range(8):
            assert model.storage_position(x, y, False) == (y, x)


def test_quad_layout_groups():
    assert model.storage_position(0, 0, True) == (0, 0)
    assert model.storage_position(3, 1, True) == (0, 7)
    assert model.storage_position(4, 0, True) == (1, 0)
    assert model.storage_position(5, 3, True) == (3, 5)
    assert model.storage_position(7, 7, True) == (7, 7)
    places = {model.storage_index(x, y, True) for y in range(8) for x in range(8)}
    assert places == set(range(model.WORDS))


def test_raw_block_byte_placement():
    block = [[model.pixel_of((x, y, 0x80 | x, 0xC0 | y)) for x in range(8)] for y in range(8)]
    for quad in (False, True):
        data = model.raw_bytes(model.block_words(block, quad))
        for y in range(8):
            for x in range(8):
                sector, word = model.storage_position(x, y, quad)
                start = 32 * sector + 4 * word
                assert data[start:start + 4] == bytes((x, y, 0x80 | x, 0xC0 | y))
        assert model.block_pixels(model.block_words(block, quad), quad) == block


def test_tile_block_order():
    tile = [[(y << 8) | x for x in range(32)] for y in range(32)]
    blocks = model.tile_blocks(tile)
    assert blocks[6][0][0] == (8 << 8) | 16
    assert blocks[13][7][7] == (31 << 8) | 15
    assert model.tile_of_blocks(blocks) == tile


# registers and descriptors

def test_descriptor_fields():
    descriptor = model.Descriptor(tag=0x5A, src=3, dst=6, offset=12, src_x=7, src_y=2, dst_x=0x1234, dst_y=9, width=300, height=2)
    value = descriptor.encode()
    assert value & 0xFF == 0x5A
    assert value >> 8 & 7 == 3
    assert value >> 11 & 7 == 6
    assert value >> 14 & 7 == 3
    assert value >> 64 & 0xFFFF == 0x1234
    assert value >> 96 & 0xFFFF == 300
    assert model.Descriptor.decode(value) == descriptor


def test_surface_registers():
    surface = model.Surface(0xAB_1234_5000, 0x12_0000_0FC0, 310, True, True)
    words = surface.registers()
    assert words == [0x12345000, 0xAB, 0x00000FC0, 0x12, 310 | 3 << 16]
    assert model.Surface.from_registers(words) == surface


def test_line_byte_order():
    data = bytes(range(64))
    word = make_cases.line_word(data)
    assert word.endswith("0100") and word.startswith("3f3e")
    assert make_cases.word_line(word) == data


# matched copies

def matched_setup(compressed):
    rng = random.Random(11)
    memory = model.Memory()
    source = model.Surface(0x10000, 0x80000, 9, compressed, False)
    destination = model.Surface(0x40000, 0x80800, 21, compressed, False)
    for tx in range(9):
        model.write_tile(memory, source, tx, 0, make_cases.code_tile(rng, (1, 1, 1, 1)))
    for line in range(destination.payload_base // 64, destination.payload_base // 64 + 21 * 64):
        memory.write(64 * line, rng.randbytes(64))
    memory.write(destination.metadata_base, rng.randbytes(128))
    surfaces = [source, destination] + [model.Surface()] * 6
    return rng, memory, surfaces


def test_matched_copy_changes_only_stored_bytes():
    rng, memory, surfaces = matched_setup(True)
    source, destination = surfaces[:2]
    for tx in range(2, 7):
        address = source.tile_address(tx, 0)
        entry = model.read_entry(memory, source, tx, 0)
        for block in range(model.BLOCKS):
            code = model.block_code(entry, block)
            if code < model.RAW:
                start = address + model.BLOCK_BYTES * block + model.padding_start(code)
                memory.write(start, rng.randbytes(model.STORED_BYTES[code] - model.padding_start(code)))
    before = memory.copy()
    descriptor = model.Descriptor(src=0, dst=1, src_x=2, dst_x=13, width=5)
    assert model.apply_descriptor(memory, surfaces, descriptor) is None

    for i in range(5):
        entry = before.read(source.entry_address(2 + i, 0), 4)
        assert memory.read(destination.entry_address(13 + i, 0), 4) == entry
        codes = int.from_bytes(entry, "little")
        old = before.read(destination.tile_address(13 + i, 0), model.TILE_BYTES)
        new = memory.read(destination.tile_address(13 + i, 0), model.TILE_BYTES)
        copied = before.read(source.tile_address(2 + i, 0), model.TILE_BYTES)
        for block in range(model.BLOCKS):
            start = model.BLOCK_BYTES * block
            stored = start + model.STORED_BYTES[model.block_code(codes, block)]
            assert new[start:stored] == copied[start:stored]
            assert new[stored:start + model.BLOCK_BYTES] == old[stored:start + model.BLOCK_BYTES]

    changed = {index for index in memory.lines if memory.line(index) != before.line(index)}
    first_entry = destination.entry_address(13, 0)
    entry_lines = {first_entry // 64, (first_entry + 19) // 64}
    payload = range(destination.tile_address(13, 0) // 64, destination.tile_address(18, 0) // 64)
    assert changed <= entry_lines | set(payload)
    for address in range(destination.metadata_base, destination.metadata_base + 128, 4):
        if not first_entry <= address < first_entry + 20:
            assert memory.read(address, 4) == before.read(address, 4)


def test_matched_uncompressed_copies_whole_tiles():
    rng, memory, surfaces = matched_setup(False)
    source, destination = surfaces[:2]
    before = memory.copy()
    descriptor = model.Descriptor(src=0, dst=1, src_x=0, dst_x=3, width=9)
    assert model.apply_descriptor(memory, surfaces, descriptor) is None
    copied = surface_bytes(before, source, [(tx, 0) for tx in range(9)])
    assert surface_bytes(memory, destination, [(tx, 0) for tx in range(3, 12)]) == copied
    assert memory.read(destination.metadata_base, 128) == before.read(destination.metadata_base, 128)
    assert memory.read(destination.tile_address(12, 0), 64) == before.read(destination.tile_address(12, 0), 64)


# mismatched copies

def expected_tile(rows, pitch, column, row, offset):
    tile = []
    for y in range(model.TILE_SIZE):
        line = rows[model.TILE_SIZE * row + y]
        pixels = []
        for x in range(model.TILE_SIZE):
            source_column = model.TILE_SIZE * column - offset + x
            inside = 0 <= source_column < model.TILE_SIZE * pitch
            pixels.append(line[source_column] if inside else 0)
        tile.append(pixels)
    return tile


def mismatched_setup(layouts, formats):
    rng = random.Random(layouts[0] + 2 * layouts[1] + 4 * formats[0] + 8 * formats[1])
    memory = model.Memory()
    source = model.Surface(0x10000, 0x90000, 4, formats[0], layouts[0])
    destination = model.Surface(0x40000, 0x90400, 6, formats[1], layouts[1])
    rows = image_rows(rng, 4, 2, (0, 8, 32, 2))
    put_image(memory, source, rows)
    surfaces = [source, destination] + [model.Surface()] * 6
    return memory, surfaces, rows


@pytest.mark.parametrize("formats", PAIRS, ids=lambda pair: "CU"[not pair[0]] + "CU"[not pair[1]])
@pytest.mark.parametrize("layouts", PAIRS, ids=lambda pair: "LQ"[pair[0]] + "LQ"[pair[1]])
def test_mismatched_copy_every_offset(layouts, formats):
    memory, surfaces, rows = mismatched_setup(layouts, formats)
    destination = surfaces[1]
    for offset in OFFSETS:
        descriptor = model.Descriptor(src=0, dst=1, offset=offset, src_x=0, src_y=0, dst_x=1, dst_y=0, width=5, height=2)
        if model.is_matched(descriptor, surfaces):
            continue
        assert model.apply_descriptor(memory, surfaces, descriptor) is None
        for i, k in descriptor.tiles():
            tile = model.read_tile(memory, destination, 1 + i, k)
            assert tile == expected_tile(rows, 4, i, k, offset), (offset, i, k)


def test_uncompressed_destination_is_raw_without_metadata():
    memory, surfaces, rows = mismatched_setup((True, False), (True, False))
    destination = surfaces[1]
    memory.write(destination.metadata_base, b"\x5a" * 128)
    descriptor = model.Descriptor(src=0, dst=1, offset=20, src_x=1, dst_x=2, width=3)
    assert model.apply_descriptor(memory, surfaces, descriptor) is None
    assert memory.read(destination.metadata_base, 128) == b"\x5a" * 128
    for i in range(3):
        tile = expected_tile(rows, 4, 1 + i, 0, 20)
        data = memory.read(destination.tile_address(2 + i, 0), model.TILE_BYTES)
        for block, pixels in enumerate(model.tile_blocks(tile)):
            words = model.block_words(pixels, False)
            assert data[model.BLOCK_BYTES * block:model.BLOCK_BYTES * (block + 1)] == model.raw_bytes(words)


def test_direct_check_catches_a_wrong_offset():
    memory, surfaces, rows = mismatched_setup((False, True), (True, True))
    descriptor = model.Descriptor(src=0, dst=1, offset=8, src_x=1, dst_x=0, width=2)
    model.apply_descriptor(memory, surfaces, descriptor)
    tile = model.read_tile(memory, surfaces[1], 0, 0)
    assert tile == expected_tile(rows, 4, 1, 0, 8)
    assert tile != expected_tile(rows, 4, 1, 0, 12)


def test_copy_reads_memory_before_its_own_writes():
    memory, surfaces, rows = mismatched_setup((False, True), (True, True))
    surfaces[1] = surfaces[0]
    descriptor = model.Descriptor(src=0, dst=1, offset=4, src_x=1, dst_x=2, width=2)
    assert model.apply_descriptor(memory, surfaces, descriptor) is None
    assert model.read_tile(memory, surfaces[0], 3, 0) == expected_tile(rows, 4, 2, 0, 4)


# refusals

REFUSED = {
    "empty width": dict(width=0),
    "empty height": dict(height=0),
    "reserved bits": dict(reserved=1),
    "destination beyond pitch": dict(dst_x=4, width=3),
    "matched source beyond pitch": dict(src_x=2, width=3),
}


@pytest.mark.parametrize("change", REFUSED.values(), ids=REFUSED.keys())
def test_refused_descriptor_changes_nothing(change):
    rng, memory, surfaces = matched_setup(True)
    surfaces[1] = model.Surface(0x40000, 0x80800, 6, True, False)
    surfaces[0] = model.Surface(0x10000, 0x80000, 4, True, False)
    before = {index: memory.line(index) for index in memory.lines}
    memory.touched.clear()
    fields = dict(src=0, dst=1, src_x=1, dst_x=1, width=2, height=1) | change
    descriptor = model.Descriptor(**fields)
    assert model.apply_descriptor(memory, surfaces, descriptor)
    assert {index: memory.line(index) for index in memory.lines} == before
    assert not memory.touched


def test_limits_that_are_accepted():
    rng, memory, surfaces = matched_setup(True)
    surfaces[0] = model.Surface(0x10000, 0x80000, 4, True, False)
    surfaces[1] = model.Surface(0x40000, 0x80800, 6, True, False)
    surfaces[2] = model.Surface(0x40000, 0x80800, 6, True, True)
    assert model.refusal(model.Descriptor(src=0, dst=1, src_x=2, dst_x=4, width=2), surfaces) is None
    assert model.refusal(model.Descriptor(src=0, dst=1, src_x=3, dst_x=0, width=6, offset=4), surfaces) is None
    assert model.refusal(model.Descriptor(src=0, dst=2, src_x=3, dst_x=0, width=6), surfaces) is None


# case files

def read_case(name):
    folder = make_cases.CASES / name
    for path in folder.glob("*.hex"):
        assert path.read_text().splitlines()[0] == make_cases.HEADER
    memory = model.Memory(make_cases.read_memory(folder / "memory.hex"))
    surfaces = make_cases.read_surfaces(folder / "surfaces.hex")
    descriptors = make_cases.read_descriptors(folder / "descriptors.hex")
    expected = make_cases.read_memory(folder / "expect.hex")
    return memory, surfaces, descriptors, expected


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_replays_to_its_expectation(name):
    memory, surfaces, descriptors, expected = read_case(name)
    assert expected and descriptors
    assert max(memory.lines) < model.MEMORY_LINES and max(expected) < model.MEMORY_LINES
    model.apply_descriptors(memory, surfaces, descriptors)
    wrong = [index for index, data in expected.items() if memory.line(index) != data]
    assert not wrong, f"{len(wrong)} lines differ, first {wrong[0]:#x}"


def test_case_check_fails_on_a_changed_line():
    memory, surfaces, descriptors, expected = read_case("basic")
    model.apply_descriptors(memory, surfaces, descriptors)
    index = max(expected)
    line = bytearray(memory.line(index))
    line[5] ^= 1
    memory.lines[index] = line
    assert any(memory.line(index) != data for index, data in expected.items())


def test_queue_refuses_only_the_empty_descriptor():
    memory, surfaces, descriptors, expected = read_case("queue")
    results = model.apply_descriptors(memory, surfaces, descriptors)
    assert [bool(result) for result in results] == [False, True, False, False]


def test_offsets_case_follows_the_pixel_rule():
    memory, surfaces, descriptors, expected = read_case("offsets")
    final = model.Memory(memory.lines | expected)
    images = {}
    for descriptor in descriptors:
        source = surfaces[descriptor.src]
        destination = surfaces[descriptor.dst]
        for i, k in descriptor.tiles():
            key = (descriptor.src, descriptor.src_y + k)
            if key not in images:
                tiles = [model.read_tile(memory, source, tx, key[1]) for tx in range(source.pitch)]
                images[key] = [sum((tile[y] for tile in tiles), []) for y in range(model.TILE_SIZE)]
            rule = expected_tile(images[key], source.pitch, descriptor.src_x + i, 0, descriptor.offset)
            tx, ty = descriptor.dst_x + i, descriptor.dst_y + k
            assert model.read_tile(final, destination, tx, ty) == rule
            entry = model.read_entry(final, destination, tx, ty)
            for block, pixels in enumerate(model.tile_blocks(rule)):
                words = model.block_words(pixels, destination.quad)
                wanted = model.pick_code(words) if destination.compressed else model.RAW
                assert model.block_code(entry, block) == wanted
