"""Bit-exact reference model of yttrialite-rop at the rop_slice and rop_top ports."""

from dataclasses import dataclass

SLOTS = 4
SLICES = 8
TILE_QUADS = 8

# packet fields (name, low bit, width)
PACKET = (
    ("coverage", 0, 64),
    ("color", 64, 32),
    ("tag", 96, 32),
    ("qx", 128, 14),
    ("qy", 142, 14),
    ("sign", 156, 1),
    ("mode", 157, 1),
    ("fill", 158, 1),
    ("last", 159, 1),
)


class StallError(Exception):
    """A slice was given a quad that it could never accept."""


@dataclass(frozen=True)
class Quad:
    coverage: int = 0
    color: int = 0
    tag: int = 0
    qx: int = 0
    qy: int = 0
    sign: int = 0
    mode: int = 0
    fill: int = 0
    last: int = 0

    def __post_init__(self):
        for name, _, width in PACKET:
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise ValueError(f"{name} = {value} does not fit {width} bits")

    @property
    def tile(self):
        return (self.qx >> 3, self.qy >> 3)

    @property
    def position(self):
        return (self.qy & 7) * TILE_QUADS + (self.qx & 7)

    def mask(self, pixel):
        return (self.coverage >> 16 * pixel) & 0xFFFF

    def pack(self):
        return sum(getattr(self, name) << low for name, low, _ in PACKET)

    @classmethod
    def unpack(cls, packet):
        return cls(**{name: (packet >> low) & ((1 << width) - 1) for name, low, width in PACKET})


@dataclass(frozen=True)
class PixelBeat:
    header: int
    group: int
    data: int


@dataclass(frozen=True)
class WritebackBeat:
    addr: int
    tag: int
    data: int


@dataclass
class ResolvedTile:
    tile: tuple
    tag: int
    groups: list  # (group, eight RGBA8 pixels) in send order


# blend

def blend(word, mask, sign, mode):
    if mode:
        return (word | mask) & 0xFFFF

    step = 15 if sign else 1
    result = 0
    for sample in range(16):
        count = (word >> 4 * sample) & 15
        if (mask >> sample) & 1:
            count = (count + step) & 15
        result |= count << 4 * sample
    return result


# resolve

def covered_samples(word, mode, fill):
    if mode:
        return bin(word & 0xFFFF).count("1")

    counts = [(word >> 4 * sample) & 15 for sample in range(16)]
    if fill:
        return sum(count & 1 for count in counts)
    return sum(count != 0 for count in counts)


def coverage(samples):
    return 255 if samples == 16 else 16 * samples


def scale(color, cov):
    pixel = 0
    for channel in range(4):
        value = (color >> 8 * channel) & 255
        pixel |= ((value * (cov + 1)) >> 8) << 8 * channel
    return pixel


def resolve_pixel(word, color, mode, fill):
    return scale(color, coverage(covered_samples(word, mode, fill)))


class Pass:
    def __init__(self, tile):
        self.tile = tile
        self.words = {}  # quad position -> four pixel words

    def apply(self, quad):
        # the first write of a position starts from zero whatever the memory holds
        words = self.words.setdefault(quad.position, [0, 0, 0, 0])
        for pixel in range(4):
            words[pixel] = blend(words[pixel], quad.mask(pixel), quad.sign, quad.mode)

    def resolve(self, closing):
        groups = []
        for quad_row in range(TILE_QUADS):
            for half in range(2):
                positions = [quad_row * TILE_QUADS + column for column in range(4 * half, 4 * half + 4)]
                if not any(position in self.words for position in positions):
                    continue

                for y in range(2):
                    pixels = []
                    for position in positions:
                        words = self.words.get(position)
                        for x in range(2):
                            if words is None:
                                pixels.append(0)
                            else:
                                pixels.append(resolve_pixel(words[2 * y + x], closing.color, closing.mode, closing.fill))
                    row = 2 * quad_row + y
                    groups.append((row << 1 | half, pixels))
        return ResolvedTile(self.tile, closing.tag, groups)


class Slice:
    """Open passes of one slice, keyed by tile. Closed passes leave at once, in closing order."""

    def __init__(self):
        self.open = {}

    def push(self, quad):
        current = self.open.get(quad.tile)
        if current is None:
            if len(self.open) == SLOTS:
                raise StallError(f"tile {quad.tile} would be a fifth open pass")
            current = self.open[quad.tile] = Pass(quad.tile)

        current.apply(quad)

        if quad.last:
            del self.open[quad.tile]
            return current.resolve(quad)
        return None


# slice ports

def header_data(resolved):
    tile_x, tile_y = resolved.tile
    return resolved.tag | tile_x << 32 | tile_y << 43 | len(resolved.groups) << 54


def pixel_beats(resolved):
    beats = [PixelBeat(1, 0, header_data(resolved))]
    for group, pixels in resolved.groups:
        for beat in range(4):
            beats.append(PixelBeat(0, group, pixels[2 * beat] | pixels[2 * beat + 1] << 32))
    return beats


def run_slice(quads):
    """Pixel beats of one slice for its quads in intake order. Passes still open at the end send nothing."""
    model = Slice()
    beats = []
    for quad in quads:
        resolved = model.push(quad)
        if resolved is not None:
            beats += pixel_beats(resolved)
    return beats


# top ports

def steer(tile_x, tile_y):
    rotated = ((tile_y >> 1) & 1) << 2 | (tile_y & 1) << 1 | ((tile_y >> 2) & 1)
    return (tile_x & 7) ^ rotated


def writeback_beats(resolved):
    tile_x, tile_y = resolved.tile
    beats = []
    for group, pixels in resolved.groups:
        addr = tile_y << 16 | tile_x << 5 | group
        data = sum(pixel << 32 * index for index, pixel in enumerate(pixels))
        beats.append(WritebackBeat(addr, resolved.tag, data))
    return beats


def arrival_order(streams, gaps):
    # Only the order within a stream is fixed. Interleaving by nominal arrival cycle
    # gives one legal order, and every tile's result is the same in any other.
    events = []
    for stream, quads in enumerate(streams):
        cycle = 0
        for index, quad in enumerate(quads):
            cycle += (gaps[stream][index] if gaps else 0) + 1
            events.append((cycle, stream, quad))
    events.sort(key=lambda event: event[:2])
    return [(stream, quad) for _, stream, quad in events]


def run_top(streams, gaps=None):
    """Write-back beats (wb0, wb1) for the quads of each input stream.

    The beats of each pass are contiguous and in their fixed order, and passes of
    one tile are in arrival order. Tiles may leave in another order on the ports.
    """
    owner = {}
    open_tile = [None] * len(streams)
    slices = [Slice() for _ in range(SLICES)]
    writeback = ([], [])

    for stream, quad in arrival_order(streams, gaps):
        if owner.setdefault(quad.tile, stream) != stream:
            raise ValueError(f"tile {quad.tile} arrives on streams {owner[quad.tile]} and {stream}")
        if open_tile[stream] not in (None, quad.tile):
            raise ValueError(f"stream {stream} opens tile {quad.tile} while {open_tile[stream]} is open")
        open_tile[stream] = None if quad.last else quad.tile

        target = steer(*quad.tile)
        resolved = slices[target].push(quad)
        if resolved is not None:
            writeback[target // 4].extend(writeback_beats(resolved))

    return writeback


def open_passes(streams):
    """Tiles left with an open pass at the end of each stream."""
    left = []
    for quads in streams:
        tiles = {}
        for quad in quads:
            if quad.last:
                tiles.pop(quad.tile, None)
            else:
                tiles[quad.tile] = True
        left.append(list(tiles))
    return left

