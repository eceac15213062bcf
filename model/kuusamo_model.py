# Kuusamo-CE reference model

from dataclasses import dataclass

LINE_BYTES = 64
ENTRY_BYTES = 4
BLOCK_BYTES = 256
TILE_BYTES = 4096
TILE_SIZE = 32
BLOCK_SIZE = 8
BLOCKS = 16
WORDS = 64
CHANNELS = 4
SURFACES = 8
MEMORY_LINES = 1 << 18

RAW = 3
STORED_BYTES = (64, 128, 192, 256)
DELTA_WIDTHS = (1, 3, 5)
RANGE_LIMITS = (1, 7, 31)
ALL_RAW = 0xFFFFFFFF


# pixels

def channel(pixel, index):
    return (pixel >> (8 * index)) & 0xFF


def pixel_of(levels):
    pixel = 0
    for index, level in enumerate(levels):
        pixel |= level << (8 * index)
    return pixel


# block layouts

def storage_position(x, y, quad):
    if quad:
        return (y // 2) * 2 + x // 4, (y % 2) * 4 + x % 4
    return y, x


def storage_index(x, y, quad):
    sector, word = storage_position(x, y, quad)
    return 8 * sector + word


def word_pixels(quad):
    places = [None] * WORDS
    for y in range(BLOCK_SIZE):
        for x in range(BLOCK_SIZE):
            places[storage_index(x, y, quad)] = (x, y)
    return places


WORD_PIXELS = {quad: word_pixels(quad) for quad in (False, True)}


def block_words(block, quad):
    return [block[y][x] for x, y in WORD_PIXELS[quad]]


def block_pixels(words, quad):
    block = [[0] * BLOCK_SIZE for _ in range(BLOCK_SIZE)]
    for (x, y), word in zip(WORD_PIXELS[quad], words):
        block[y][x] = word
    return block


# block coding

def channel_ranges(words):
    ranges = []
    for index in range(CHANNELS):
        levels = [channel(word, index) for word in words]
        ranges.append(max(levels) - min(levels))
    return ranges


def pick_code(words):
    largest = max(channel_ranges(words))
    for code, limit in enumerate(RANGE_LIMITS):
        if largest <= limit:
            return code
    return RAW


def raw_bytes(words):
    return b"".join(word.to_bytes(4, "little") for word in words)


def raw_words(data):
    return [int.from_bytes(data[4 * n:4 * n + 4], "little") for n in range(WORDS)]


def compress_block(words, code):
    if code == RAW:
        return raw_bytes(words)
    width = DELTA_WIDTHS[code]
    base = [min(channel(word, index) for word in words) for index in range(CHANNELS)]
    bits = pixel_of(base)
    position = 32
    for word in words:
        for index in range(CHANNELS):
            delta = channel(word, index) - base[index]
            if delta >> width:
                raise ValueError(f"delta {delta} does not fit code {code}")
            bits |= delta << position
            position += width
    return bits.to_bytes(STORED_BYTES[code], "little")


# Add deltas modulo 256 like an 8-bit adder, so that a block that no
# compressor wrote still decodes to something defined.
def decompress_block(data, code):
    if code == RAW:
        return raw_words(data)
    width = DELTA_WIDTHS[code]
    mask = (1 << width) - 1
    bits = int.from_bytes(data[:STORED_BYTES[code]], "little")
    base = [channel(bits, index) for index in range(CHANNELS)]
    words = []
    position = 32
    for _ in range(WORDS):
        levels = []
        for index in range(CHANNELS):
            levels.append((base[index] + ((bits >> position) & mask)) & 0xFF)
            position += width
        words.append(pixel_of(levels))
    return words


def encode_block(words, compressed):
    code = pick_code(words) if compressed else RAW
    return code, compress_block(words, code)


def padding_start(code):
    return (32 + 256 * DELTA_WIDTHS[code]) // 8


def block_code(entry, block):
    return (entry >> (2 * block)) & 3


def entry_of(codes):
    entry = 0
    for block, code in enumerate(codes):
        entry |= code << (2 * block)
    return entry


# tiles

def zero_tile():
    return [[0] * TILE_SIZE for _ in range(TILE_SIZE)]


def tile_blocks(tile):
    blocks = []
    for block in range(BLOCKS):
        top = BLOCK_SIZE * (block // 4)
        left = BLOCK_SIZE * (block % 4)
        blocks.append([row[left:left + BLOCK_SIZE] for row in tile[top:top + BLOCK_SIZE]])
    return blocks


def tile_of_blocks(blocks):
    tile = zero_tile()
    for block, pixels in enumerate(blocks):
        top = BLOCK_SIZE * (block // 4)
        left = BLOCK_SIZE * (block % 4)
        for y in range(BLOCK_SIZE):
            tile[top + y][left:left + BLOCK_SIZE] = pixels[y]
    return tile


# surfaces

@dataclass
class Surface:
    payload_base: int = 0
    metadata_base: int = 0
    pitch: int = 0
    compressed: bool = False
    quad: bool = False

    def tile_address(self, tx, ty):
        return self.payload_base + TILE_BYTES * (ty * self.pitch + tx)

    def entry_address(self, tx, ty):
        return self.metadata_base + ENTRY_BYTES * (ty * self.pitch + tx)

    def holds(self, tx):
        return 0 <= tx < self.pitch

    def registers(self):
        if self.payload_base % TILE_BYTES or self.metadata_base % LINE_BYTES:
            raise ValueError("surface base not aligned")
        config = self.pitch | int(self.compressed) << 16 | int(self.quad) << 17
        return [
            self.payload_base & 0xFFFFF000,
            (self.payload_base >> 32) & 0xFF,
            self.metadata_base & 0xFFFFFFC0,
            (self.metadata_base >> 32) & 0xFF,
            config,
        ]

    @classmethod
    def from_registers(cls, words):
        payload_low, payload_high, metadata_low, metadata_high, config = words
        return cls(
            payload_base=(payload_high & 0xFF) << 32 | (payload_low & 0xFFFFF000),
            metadata_base=(metadata_high & 0xFF) << 32 | (metadata_low & 0xFFFFFFC0),
            pitch=config & 0xFFFF,
            compressed=bool(config >> 16 & 1),
            quad=bool(config >> 17 & 1),
        )


# descriptors

DESCRIPTOR_FIELDS = (
    ("tag", 0, 8),
    ("src", 8, 3),
    ("dst", 11, 3),
    ("offset", 14, 3),
    ("reserved", 17, 15),
    ("src_x", 32, 16),
    ("src_y", 48, 16),
    ("dst_x", 64, 16),
    ("dst_y", 80, 16),
    ("width", 96, 16),
    ("height", 112, 16),
)


@dataclass
class Descriptor:
    tag: int = 0
    src: int = 0
    dst: int = 0
    offset: int = 0
    src_x: int = 0
    src_y: int = 0
    dst_x: int = 0
    dst_y: int = 0
    width: int = 1
    height: int = 1
    reserved: int = 0

    def encode(self):
        if self.offset % 4 or not 0 <= self.offset <= 28:
            raise ValueError(f"offset {self.offset} is not 0 to 28 in steps of 4")
        value = 0
        for name, low, size in DESCRIPTOR_FIELDS:
            field = getattr(self, name)
            if name == "offset":
                field //= 4
            if field >> size or field < 0:
                raise ValueError(f"{name} {field} does not fit {size} bits")
            value |= field << low
        return value

    @classmethod
    def decode(cls, value):
        fields = {}
        for name, low, size in DESCRIPTOR_FIELDS:
            fields[name] = (value >> low) & ((1 << size) - 1)
        fields["offset"] *= 4
        return cls(**fields)

    def tiles(self):
        for k in range(self.height):
            for i in range(self.width):
                yield i, k


# memory image

class Memory:
    def __init__(self, lines=None):
        self.lines = {index: bytearray(data) for index, data in (lines or {}).items()}
        self.touched = set()

    def copy(self):
        return Memory(self.lines)

    def line(self, index):
        return bytes(self.lines.get(index, bytes(LINE_BYTES)))

    def read(self, address, size):
        data = bytearray()
        while size:
            index, start = divmod(address, LINE_BYTES)
            count = min(size, LINE_BYTES - start)
            data += self.line(index)[start:start + count]
            address += count
            size -= count
        return bytes(data)

    def write(self, address, data):
        done = 0
        while done < len(data):
            index, start = divmod(address + done, LINE_BYTES)
            count = min(len(data) - done, LINE_BYTES - start)
            if not 0 <= index < MEMORY_LINES:
                raise ValueError(f"line {index:#x} outside the memory")
            line = self.lines.setdefault(index, bytearray(LINE_BYTES))
            line[start:start + count] = data[done:done + count]
            self.touched.add(index)
            done += count

    def nonzero_lines(self):
        return {index: bytes(data) for index, data in self.lines.items() if any(data)}


# tile access

def read_entry(memory, surface, tx, ty):
    if not surface.compressed:
        return ALL_RAW
    return int.from_bytes(memory.read(surface.entry_address(tx, ty), ENTRY_BYTES), "little")


def read_tile(memory, surface, tx, ty):
    if not surface.holds(tx):
        return zero_tile()
    entry = read_entry(memory, surface, tx, ty)
    address = surface.tile_address(tx, ty)
    blocks = []
    for block in range(BLOCKS):
        code = block_code(entry, block)
        data = memory.read(address + BLOCK_BYTES * block, STORED_BYTES[code])
        blocks.append(block_pixels(decompress_block(data, code), surface.quad))
    return tile_of_blocks(blocks)


def tile_writes(surface, tx, ty, tile):
    address = surface.tile_address(tx, ty)
    writes = []
    codes = []
    for block, pixels in enumerate(tile_blocks(tile)):
        code, data = encode_block(block_words(pixels, surface.quad), surface.compressed)
        codes.append(code)
        writes.append((address + BLOCK_BYTES * block, data))
    if surface.compressed:
        entry = entry_of(codes).to_bytes(ENTRY_BYTES, "little")
        writes.append((surface.entry_address(tx, ty), entry))
    return writes


def write_tile(memory, surface, tx, ty, tile):
    for address, data in tile_writes(surface, tx, ty, tile):
        memory.write(address, data)


# copies

def is_matched(descriptor, surfaces):
    source = surfaces[descriptor.src]
    destination = surfaces[descriptor.dst]
    same_format = source.compressed == destination.compressed
    same_layout = source.quad == destination.quad
    return descriptor.offset == 0 and same_format and same_layout


def refusal(descriptor, surfaces):
    if descriptor.width == 0 or descriptor.height == 0:
        return "empty rectangle"
    if descriptor.reserved:
        return "reserved bits set"
    if descriptor.dst_x + descriptor.width > surfaces[descriptor.dst].pitch:
        return "destination beyond its pitch"
    source_end = descriptor.src_x + descriptor.width
    if is_matched(descriptor, surfaces) and source_end > surfaces[descriptor.src].pitch:
        return "matched source beyond its pitch"
    return None


def matched_writes(memory, descriptor, source, destination):
    writes = []
    for i, k in descriptor.tiles():
        src_x, src_y = descriptor.src_x + i, descriptor.src_y + k
        dst_x, dst_y = descriptor.dst_x + i, descriptor.dst_y + k
        source_tile = source.tile_address(src_x, src_y)
        destination_tile = destination.tile_address(dst_x, dst_y)
        if not source.compressed:
            writes.append((destination_tile, memory.read(source_tile, TILE_BYTES)))
            continue
        entry = memory.read(source.entry_address(src_x, src_y), ENTRY_BYTES)
        codes = int.from_bytes(entry, "little")
        for block in range(BLOCKS):
            size = STORED_BYTES[block_code(codes, block)]
            data = memory.read(source_tile + BLOCK_BYTES * block, size)
            writes.append((destination_tile + BLOCK_BYTES * block, data))
        writes.append((destination.entry_address(dst_x, dst_y), entry))
    return writes


def shifted_tile(read_source, column, row, offset):
    left_column, start = divmod(TILE_SIZE * column - offset, TILE_SIZE)
    left = read_source(left_column, row)
    if start == 0:
        return left
    right = read_source(left_column + 1, row)
    return [left[y][start:] + right[y][:start] for y in range(TILE_SIZE)]


def mismatched_writes(memory, descriptor, source, destination):
    decoded = {}

    def read_source(tx, ty):
        if (tx, ty) not in decoded:
            decoded[tx, ty] = read_tile(memory, source, tx, ty)
        return decoded[tx, ty]

    writes = []
    for i, k in descriptor.tiles():
        column, row = descriptor.src_x + i, descriptor.src_y + k
        tile = shifted_tile(read_source, column, row, descriptor.offset)
        writes += tile_writes(destination, descriptor.dst_x + i, descriptor.dst_y + k, tile)
    return writes


# Collect every write before applying any, so that a descriptor reads only
# the memory left by the ones before it.
def apply_descriptor(memory, surfaces, descriptor):
    reason = refusal(descriptor, surfaces)
    if reason:
        return reason
    source = surfaces[descriptor.src]
    destination = surfaces[descriptor.dst]
    if is_matched(descriptor, surfaces):
        writes = matched_writes(memory, descriptor, source, destination)
    else:
        writes = mismatched_writes(memory, descriptor, source, destination)
    for address, data in writes:
        memory.write(address, data)
    return None


def apply_descriptors(memory, surfaces, descriptors):
    return [apply_descriptor(memory, surfaces, descriptor) for descriptor in descriptors]
