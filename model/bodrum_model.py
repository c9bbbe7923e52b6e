# =============================================================================
# bodrum_model.py : bit-exact reference model of Bodrum-CST
# =============================================================================

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Geometry and pipeline figures
# -----------------------------------------------------------------------------

PHI             = 64
ROWS            = 12
HALF_ROWS       = 6
SECTORS         = 4
SECTOR_COLUMNS  = 16
IMAGE_COLUMNS   = 18
HALF_BITS       = 384
FORWARDED       = 4
OVERFLOW_LIMIT  = 127
SIZE_LIMIT      = 15
WORD0_EDGE      = 13
WORD1_EDGE      = 14
LEGAL_FOOTPRINTS = ((3, 3), (2, 3), (2, 4))

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

CONTROL   = 0x0000
STATUS    = 0x0004
NOISE     = 0x0008
LOOPER    = 0x000C
ZWINDOW   = 0x0010
COMMAND   = 0x0014
RULE0     = 0x0020
RULE1     = 0x0024
RULE2     = 0x0028
RULE3     = 0x002C
BUNCHES   = 0x0040
ACCEPTS   = 0x0044
NOISE_V   = 0x0048
LOOPER_V  = 0x004C
FRAMING   = 0x0050
TEMPLATE  = 0x2000

RULES = (RULE0, RULE1, RULE2, RULE3)

REGISTER_RESET = {
    NOISE:   0x03FF03FF,
    LOOPER:  0x00000F1F,
    ZWINDOW: 0x00000B00,
    RULE0:   0x00000000,
    RULE1:   0x00000000,
    RULE2:   0x00000000,
    RULE3:   0x00000000,
}


def field_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Rule:
    enable: int
    min_tracks: int
    min_sectors: int
    min_wides: int


@dataclass(frozen=True)
class Settings:
    seed_limit: int
    pixel_limit: int
    looper_count_limit: int
    looper_size_limit: int
    z_low: int
    z_high: int
    rules: tuple

    @classmethod
    def from_registers(cls, writes=None):
        registers = dict(REGISTER_RESET)
        for address, value in (writes or {}).items():
            if address not in REGISTER_RESET:
                raise ValueError(f"register 0x{address:04X} is not a setting")
            registers[address] = value & 0xFFFFFFFF

        noise = registers[NOISE]
        looper = registers[LOOPER]
        zwindow = registers[ZWINDOW]
        rules = tuple(
            Rule(enable=field_of(registers[address], 31, 1),
                 min_tracks=field_of(registers[address], 0, 5),
                 min_sectors=field_of(registers[address], 8, 3),
                 min_wides=field_of(registers[address], 16, 5))
            for address in RULES)
        return cls(seed_limit=field_of(noise, 0, 10),
                   pixel_limit=field_of(noise, 16, 10),
                   looper_count_limit=field_of(looper, 0, 5),
                   looper_size_limit=field_of(looper, 8, 4),
                   z_low=field_of(zwindow, 0, 4),
                   z_high=field_of(zwindow, 8, 4),
                   rules=rules)


# -----------------------------------------------------------------------------
# Map conversion
# -----------------------------------------------------------------------------

def pixels_of_half(data, half):
    pixels = set()
    for bit in range(HALF_BITS):
        if (data >> bit) & 1:
            pixels.add((bit // HALF_ROWS, half * HALF_ROWS + bit % HALF_ROWS))
    return pixels


def halves_of_pixels(pixels):
    halves = [0, 0]
    for phi, z in pixels:
        if not (0 <= phi < PHI and 0 <= z < ROWS):
            raise ValueError(f"pixel ({phi}, {z}) is off the map")
        halves[z // HALF_ROWS] |= 1 << (HALF_ROWS * phi + z % HALF_ROWS)
    return halves[0], halves[1]


# -----------------------------------------------------------------------------
# Cluster finding
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Descriptor:
    sector: int
    column: int
    row: int
    size: int
    width_code: int
    pattern: int
    oversize: int

    @property
    def key(self):
        return (self.oversize << 9) | self.pattern

    @property
    def phi(self):
        return SECTOR_COLUMNS * self.sector + self.column - 1

    @property
    def word(self):
        return self.key | (self.size << 10) | (self.row << 14) | (self.width_code << 18)


NEIGHBOURS = tuple((dx, dz) for dz in (-1, 0, 1) for dx in (-1, 0, 1) if dx or dz)


class ClusterFinder:

    def __init__(self, width=3, depth=3):
        if (width, depth) not in LEGAL_FOOTPRINTS:
            raise ValueError(f"footprint {width} x {depth} is not supported")
        self.width = width
        self.depth = depth

    def images(self, pixels):
        images = [set() for _ in range(SECTORS)]
        for phi, z in pixels:
            sector, column = divmod(phi, SECTOR_COLUMNS)
            images[sector].add((column + 1, z))
            if column == SECTOR_COLUMNS - 1:
                images[(sector + 1) % SECTORS].add((0, z))
            if column == 0:
                images[(sector - 1) % SECTORS].add((IMAGE_COLUMNS - 1, z))
        return images

    def window(self, column, row):
        return (column - (self.width - 1), column + (self.width - 1),
                row, row + self.depth - 1)

    def region(self, image, column, row):
        if (column, row) not in image:
            return set()
        left, right, top, bottom = self.window(column, row)
        region = {(column, row)}
        stack = [(column, row)]
        while stack:
            x, z = stack.pop()
            for dx, dz in NEIGHBOURS:
                pixel = (x + dx, z + dz)
                if (left <= pixel[0] <= right and top <= pixel[1] <= bottom
                        and pixel in image and pixel not in region):
                    region.add(pixel)
                    stack.append(pixel)
        return region

    def evaluate(self, image, sector, column, row):
        region = self.region(image, column, row)
        if not region:
            return None

        # seed rule
        top_row = [x for x, z in region if z == row]
        if min(top_row) < column:
            return None
        for x in top_row:
            for dx in (-1, 0, 1):
                if (x + dx, row - 1) in image:
                    return None

        # region figures
        xmin = min(x for x, _ in region)
        xmax = max(x for x, _ in region)
        pattern = 0
        for x, z in region:
            if x - xmin < self.width:
                pattern |= 1 << ((z - row) * self.width + x - xmin)

        return Descriptor(sector=sector, column=column, row=row,
                          size=min(SIZE_LIMIT, len(region)),
                          width_code=min(3, xmax - xmin),
                          pattern=pattern, oversize=self.oversize(image, region))

    def oversize(self, image, region):
        xmin = min(x for x, _ in region)
        xmax = max(x for x, _ in region)
        if xmax - xmin >= self.width:
            return 1
        if any(x in (0, IMAGE_COLUMNS - 1) for x, _ in region):
            return 1
        return int(any((x + dx, z + dz) in image and (x + dx, z + dz) not in region
                       for x, z in region for dx, dz in NEIGHBOURS))

    def sector_seeds(self, image, sector):
        seeds = []
        for x, z in sorted(image, key=lambda pixel: (pixel[1], pixel[0])):
            if 1 <= x <= SECTOR_COLUMNS:
                descriptor = self.evaluate(image, sector, x, z)
                if descriptor is not None:
                    seeds.append(descriptor)
        return seeds

    def seeds(self, pixels):
        return [self.sector_seeds(image, sector)
                for sector, image in enumerate(self.images(pixels))]


# -----------------------------------------------------------------------------
# Compaction
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class SectorOutput:
    forwarded: tuple
    overflow: int

    @classmethod
    def compact(cls, seeds):
        return cls(forwarded=tuple(seeds[:FORWARDED]),
                   overflow=min(OVERFLOW_LIMIT, max(0, len(seeds) - FORWARDED)))

    def lanes(self):
        """Pin values of cycles A and B: (desc_valid, desc_data, desc_overflow)."""
        cycles = []
        for cycle in range(2):
            valid = 0
            data = 0
            for lane in range(2):
                index = 2 * cycle + lane
                if index < len(self.forwarded):
                    valid |= 1 << lane
                    data |= self.forwarded[index].word << (20 * lane)
            cycles.append((valid, data, self.overflow if cycle == 0 else 0))
        return cycles


# -----------------------------------------------------------------------------
# Bunch evaluation
# -----------------------------------------------------------------------------

@dataclass
class BunchResult:
    bcid: int
    edge: int
    pixel_count: int
    framing: int
    sectors: list
    tracks: list
    wides: list
    loopers: list
    seeds: list
    seed_total: int
    track_total: int
    wide_total: int
    looper_total: int
    sectors_hit: int
    noise_veto: int
    looper_veto: int
    rule_pass: int
    accept: int
    word0: int
    word1: int

    @property
    def keys(self):
        return sorted({d.key for output in self.sectors for d in output.forwarded})


class MissingTemplate(KeyError):
    pass


def evaluate_bunch(finder, settings, templates, pixels, bcid=0, edge=0, framing=0):
    sectors = [SectorOutput.compact(seeds) for seeds in finder.seeds(pixels)]

    # per-sector figures
    tracks, wides, loopers, seeds = [], [], [], []
    for output in sectors:
        track = wide = looper = 0
        for descriptor in output.forwarded:
            if descriptor.key not in templates:
                raise MissingTemplate(f"key 0x{descriptor.key:03X} has no template")
            kind = templates[descriptor.key] & 3
            if kind == 1 and settings.z_low <= descriptor.row <= settings.z_high:
                track += 1
            if kind == 2:
                wide += 1
            if (kind == 3 or descriptor.size > settings.looper_size_limit
                    or descriptor.width_code == 3):
                looper += 1
        tracks.append(track)
        wides.append(wide)
        loopers.append(looper)
        seeds.append(len(output.forwarded) + output.overflow)

    # totals, vetoes and rules
    pixel_count = len(pixels)
    seed_total = min(1023, sum(seeds))
    track_total = sum(tracks)
    wide_total = sum(wides)
    looper_total = sum(loopers)
    sectors_hit = sum(1 for count in tracks if count > 0)
    noise_veto = int(seed_total > settings.seed_limit or pixel_count > settings.pixel_limit)
    looper_veto = int(looper_total > settings.looper_count_limit)
    rule_pass = 0
    for index, rule in enumerate(settings.rules):
        if (rule.enable and track_total >= rule.min_tracks
                and sectors_hit >= rule.min_sectors and wide_total >= rule.min_wides):
            rule_pass |= 1 << index
    accept = int(rule_pass != 0 and not noise_veto and not looper_veto)

    # result words
    sector_tracks = sum(1 << s for s in range(SECTORS) if tracks[s] > 0)
    word0 = (pixel_count | seed_total << 10 | noise_veto << 20 | looper_veto << 21
             | rule_pass << 22 | accept << 26 | framing << 27 | sector_tracks << 28)
    word1 = 0
    for s, output in enumerate(sectors):
        byte = tracks[s] | wides[s] << 3 | int(loopers[s] > 0) << 6 | int(output.overflow > 0) << 7
        word1 |= byte << (8 * s)

    return BunchResult(bcid=bcid, edge=edge, pixel_count=pixel_count, framing=framing,
                       sectors=sectors, tracks=tracks, wides=wides, loopers=loopers,
                       seeds=seeds, seed_total=seed_total, track_total=track_total,
                       wide_total=wide_total, looper_total=looper_total,
                       sectors_hit=sectors_hit, noise_veto=noise_veto,
                       looper_veto=looper_veto, rule_pass=rule_pass, accept=accept,
                       word0=word0, word1=word1)


# -----------------------------------------------------------------------------
# Chip model
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class MapCycle:
    valid: int
    bcid: int = 0
    data: int = 0


@dataclass(frozen=True)
class ResultWord:
    bcid: int
    word: int
    edge: int


@dataclass
class Counters:
    bunches: int = 0
    accepts: int = 0
    noise_v: int = 0
    looper_v: int = 0
    framing: int = 0

    def values(self):
        return [self.bunches, self.accepts, self.noise_v, self.looper_v, self.framing]


@dataclass
class RunResult:
    bunches: list = field(default_factory=list)
    counters: Counters = field(default_factory=Counters)

    @property
    def words(self):
        words = []
        for bunch in self.bunches:
            words.append(ResultWord(bunch.bcid, bunch.word0, bunch.edge + WORD0_EDGE))
            words.append(ResultWord(bunch.bcid, bunch.word1, bunch.edge + WORD1_EDGE))
        return words


class BodrumModel:
    """Cycle i of the input is sampled at edge i; RUN can be given per cycle."""

    def __init__(self, registers=None, templates=None, width=3, depth=3):
        self.settings = Settings.from_registers(registers)
        self.templates = dict(templates or {})
        self.finder = ClusterFinder(width, depth)

    def bunch(self, pixels, bcid=0, edge=0, framing=0):
        return evaluate_bunch(self.finder, self.settings, self.templates,
                              set(pixels), bcid, edge, framing)

    def run(self, cycles, run=None):
        result = RunResult()
        mask = 0xFFFFFFFF
        pending = None
        framing_seen = 0
        running = False

        def count_framing():
            nonlocal framing_seen
            result.counters.framing = (result.counters.framing + 1) & mask
            framing_seen = 1

        cycles = list(cycles)
        for index, cycle in enumerate(cycles):
            if run is not None and not run[index]:
                pending = None
                running = False
                continue
            if not running:
                framing_seen = 0
                running = True

            if pending is None:
                if cycle.valid:
                    pending = cycle
            elif cycle.valid and cycle.bcid == pending.bcid:
                pixels = pixels_of_half(pending.data, 0) | pixels_of_half(cycle.data, 1)
                bunch = self.bunch(pixels, cycle.bcid, index, framing_seen)
                result.bunches.append(bunch)
                framing_seen = 0
                pending = None
            elif cycle.valid:
                count_framing()
                pending = cycle
            else:
                count_framing()
                pending = None

        # the map input is idle after the last cycle
        if pending is not None:
            count_framing()

        counters = result.counters
        for bunch in result.bunches:
            counters.bunches = (counters.bunches + 1) & mask
            counters.accepts = (counters.accepts + bunch.accept) & mask
            counters.noise_v = (counters.noise_v + bunch.noise_veto) & mask
            counters.looper_v = (counters.looper_v + bunch.looper_veto) & mask
        return result
