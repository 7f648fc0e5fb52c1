# ------------------------------------------------------------------
# hpb_model.py
# Reference model of the histo-projection binner
# ------------------------------------------------------------------

import math
import random

VIEWS = 16
PARTITIONS = 4
TABLE_ENTRIES = 256
U_BINS = 32
T_BINS = 16
DATA_BEATS = 128

VIEW_ORDER = (0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15)

COUNTER_MAX = 0xFFFF
COUNT_MAX = 0xFFFFFFFF
FRAME_NUMBER_MASK = 0xFFFF

KIND_COINCIDENCE = 0
KIND_CONFIGURATION = 1

CODE_COORDINATE = 0
CODE_VIEW = 1
CODE_SLAB_WINDOW = 2
CODE_TOF_SCALE = 3
CODE_FRAME_START = 4
CODE_FRAME_END = 5

BEAT_HEADER = 1
BEAT_STATUS = 2
BEAT_TRAILER = 3

RESET_COS = 0x4000
RESET_SIN = 0
RESET_SCALE = 0x0100
RESET_SUM_MIN = 0
RESET_SUM_MAX = 255
RESET_DIFFERENCE_MAX = 127


# ------------------------------------------------------------------ bit fields

def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def clamp16(value):
    return max(-32768, min(32767, value))


# ------------------------------------------------------------------ lane words

def coincidence(crystal_a, ring_a, crystal_b, ring_b, tof, reserved=0):
    return (KIND_COINCIDENCE << 62
            | (crystal_a & 0x3FF) << 52
            | (ring_a & 0x7F) << 45
            | (crystal_b & 0x3FF) << 35
            | (ring_b & 0x7F) << 28
            | (tof & 0x1FFF) << 15
            | (reserved & 0x7FFF))


def configuration(code, payload=0):
    return KIND_CONFIGURATION << 62 | (code & 0xF) << 58 | (payload & ((1 << 58) - 1))


def coordinate_entry(index, x, y):
    return configuration(CODE_COORDINATE, (index & 0xFF) << 48 | (x & 0xFFFF) << 16 | (y & 0xFFFF))


def view_entry(group, cos, sin):
    return configuration(CODE_VIEW, (group & 0xF) << 48 | (cos & 0xFFFF) << 16 | (sin & 0xFFFF))


def slab_window(sum_min, sum_max, difference_max):
    return configuration(CODE_SLAB_WINDOW,
                         (sum_min & 0xFF) << 40 | (sum_max & 0xFF) << 32 | (difference_max & 0x7F) << 24)


def tof_scale(scale):
    return configuration(CODE_TOF_SCALE, scale & 0xFFFF)


def frame_start():
    return configuration(CODE_FRAME_START)


def frame_end():
    return configuration(CODE_FRAME_END)


def discarded_word(kind, payload=0):
    return (kind & 0x3) << 62 | (payload & ((1 << 62) - 1))


# ------------------------------------------------------------------ geometry

def position(table, crystal):
    quadrant = crystal >> 8
    entry = table[crystal & 0xFF]
    if entry is None:
        raise ValueError("coordinate entry %d used before it was loaded" % (crystal & 0xFF))
    x0, y0 = entry
    if quadrant == 0:
        return x0, y0
    if quadrant == 1:
        return -y0, x0
    if quadrant == 2:
        return -x0, -y0
    return y0, -x0


def midpoint(point_a, point_b):
    return clamp16((point_a[0] + point_b[0]) >> 1), clamp16((point_a[1] + point_b[1]) >> 1)


def index_sum(crystal_a, crystal_b):
    return crystal_a + crystal_b


def view_group(crystal_a, crystal_b):
    return field(index_sum(crystal_a, crystal_b), 9, 6)


def orientation(crystal_a, crystal_b):
    return int(crystal_a > crystal_b) ^ field(index_sum(crystal_a, crystal_b), 10, 10)


def oriented_tof(tof, flip):
    if tof == -4096:
        return 0
    if not flip:
        return tof
    return -tof


# ------------------------------------------------------------------ placement

def place(x, y, tof, cos, sin, scale):
    u = (x * cos + y * sin) >> 14
    t = ((y * cos - x * sin) >> 14) + ((tof * scale) >> 8)
    return (u >> 9) + 16, (t >> 10) + 8


def in_tile(u_bin, t_bin):
    return 0 <= u_bin < U_BINS and 0 <= t_bin < T_BINS


# ------------------------------------------------------------------ readout beats

def header_beat(view, frame_number):
    return BEAT_HEADER << 60 | view << 56 | (frame_number & FRAME_NUMBER_MASK) << 40


def status_beat(view, frame_number, aborted=0):
    return BEAT_STATUS << 60 | view << 56 | (frame_number & FRAME_NUMBER_MASK) << 40 | aborted


def data_beat(tile, index):
    t_bin = index // 8
    word = 0
    for k in range(4):
        u_bin = 4 * (index % 8) + k
        word |= tile[t_bin][u_bin] << (16 * k)
    return word


# ------------------------------------------------------------------ binner

class Binner:

    # Start state is the state after both resets. Reset sequences, FIFO
    # flushes and abort beats are not modelled, so the dropped-record count
    # stays 0.
    def __init__(self):
        self.coordinates = [None] * TABLE_ENTRIES
        self.cos = [RESET_COS] * VIEWS
        self.sin = [RESET_SIN] * VIEWS
        self.scale = RESET_SCALE
        self.sum_min = RESET_SUM_MIN
        self.sum_max = RESET_SUM_MAX
        self.difference_max = RESET_DIFFERENCE_MAX
        self.frame_open = False
        self.frame_number = 0
        self.beats = []
        self.clear_tiles()
        self.clear_counts()

    def clear_tiles(self):
        self.tiles = [[[0] * U_BINS for _ in range(T_BINS)] for _ in range(VIEWS)]

    def clear_counts(self):
        self.binned = 0
        self.window_rejects = 0
        self.discarded_words = 0
        self.outside_frame = 0
        self.discarded_markers = 0
        self.dropped_records = 0
        self.out_of_tile = [0] * PARTITIONS

    def cycle(self, lane0=None, lane1=None):
        if lane0 is not None:
            self.word(lane0)
        if lane1 is not None:
            self.word(lane1)

    def run(self, cycles):
        for lane0, lane1 in cycles:
            self.cycle(lane0, lane1)
        return self.beats

    def word(self, word):
        kind = field(word, 63, 62)
        if kind == KIND_COINCIDENCE:
            self.coincidence(word)
        elif kind == KIND_CONFIGURATION:
            self.configure(word)
        else:
            self.discarded_words = min(self.discarded_words + 1, COUNT_MAX)

    # ---------------------------------------------------------- configuration

    def configure(self, word):
        code = field(word, 61, 58)
        if code == CODE_COORDINATE:
            self.coordinates[field(word, 55, 48)] = (signed(field(word, 31, 16), 16), signed(field(word, 15, 0), 16))
        elif code == CODE_VIEW:
            group = field(word, 51, 48)
            self.cos[group] = signed(field(word, 31, 16), 16)
            self.sin[group] = signed(field(word, 15, 0), 16)
        elif code == CODE_SLAB_WINDOW:
            self.sum_min = field(word, 47, 40)
            self.sum_max = field(word, 39, 32)
            self.difference_max = field(word, 30, 24)
        elif code == CODE_TOF_SCALE:
            self.scale = field(word, 15, 0)
        elif code == CODE_FRAME_START:
            if self.frame_open:
                self.discarded_markers = min(self.discarded_markers + 1, COUNT_MAX)
            else:
                self.frame_open = True
        elif code == CODE_FRAME_END:
            if self.frame_open:
                self.close_frame()
            else:
                self.discarded_markers = min(self.discarded_markers + 1, COUNT_MAX)
        else:
            self.discarded_words = min(self.discarded_words + 1, COUNT_MAX)

    # ---------------------------------------------------------- coincidence

    def coincidence(self, word):
        if not self.frame_open:
            self.outside_frame = min(self.outside_frame + 1, COUNT_MAX)
            return

        crystal_a = field(word, 61, 52)
        ring_a = field(word, 51, 45)
        crystal_b = field(word, 44, 35)
        ring_b = field(word, 34, 28)
        tof = signed(field(word, 27, 15), 13)

        ring_sum = ring_a + ring_b
        if ring_sum < self.sum_min or ring_sum > self.sum_max or abs(ring_a - ring_b) > self.difference_max:
            self.window_rejects = min(self.window_rejects + 1, COUNT_MAX)
            return
        self.binned = min(self.binned + 1, COUNT_MAX)

        x, y = midpoint(position(self.coordinates, crystal_a), position(self.coordinates, crystal_b))
        view = view_group(crystal_a, crystal_b)
        tof = oriented_tof(tof, orientation(crystal_a, crystal_b))

        u_bin, t_bin = place(x, y, tof, self.cos[view], self.sin[view], self.scale)
        if not in_tile(u_bin, t_bin):
            partition = view % PARTITIONS
            self.out_of_tile[partition] = min(self.out_of_tile[partition] + 1, COUNT_MAX)
            return
        tile = self.tiles[view]
        tile[t_bin][u_bin] = min(tile[t_bin][u_bin] + 1, COUNTER_MAX)

    # ---------------------------------------------------------- frame end

    def close_frame(self):
        number = self.frame_number
        for view in VIEW_ORDER:
            tile = self.tiles[view]
            self.beats.append((header_beat(view, number), 0))
            for index in range(DATA_BEATS):
                self.beats.append((data_beat(tile, index), 0))
            self.beats.append((status_beat(view, number), 1))

        self.beats.append((BEAT_TRAILER << 60 | (number & FRAME_NUMBER_MASK) << 40
                           | self.dropped_records << 32 | self.binned, 0))
        self.beats.append((self.window_rejects << 32 | self.discarded_words, 0))
        self.beats.append((self.outside_frame << 32 | self.discarded_markers, 0))
        self.beats.append((self.out_of_tile[1] << 32 | self.out_of_tile[0], 0))
        self.beats.append((self.out_of_tile[3] << 32 | self.out_of_tile[2], 0))
        self.beats.append((status_beat(0, number), 1))

        self.frame_open = False
        self.frame_number = (number + 1) & FRAME_NUMBER_MASK
        self.clear_tiles()
        self.clear_counts()


# ------------------------------------------------------------------ clinical-spread workload

RING_RADIUS = 8000
FRAME_CYCLES = 20000


def ring_coordinates():
    table = []
    for index in range(TABLE_ENTRIES):
        angle = 2 * math.pi * index / 1024
        table.append((round(RING_RADIUS * math.cos(angle)), round(RING_RADIUS * math.sin(angle))))
    return table


def view_rotations():
    rotations = []
    for view in range(VIEWS):
        angle = math.pi * (view + 0.5) / 16
        rotations.append((round(16384 * math.cos(angle)), round(16384 * math.sin(angle))))
    return rotations


def table_words():
    words = [coordinate_entry(index, x, y) for index, (x, y) in enumerate(ring_coordinates())]
    words += [view_entry(view, cos, sin) for view, (cos, sin) in enumerate(view_rotations())]
    return words


def spread_event(rng, view):
    difference = rng.randint(302, 721)
    index_sum_value = 64 * view + 2 * rng.randrange(32) + (difference & 1)
    crystal_a = ((index_sum_value - difference) // 2) % 1024
    crystal_b = (crystal_a + difference) % 1024
    ring_a = rng.randrange(64)
    ring_b = rng.randrange(64)
    tof = rng.randint(-2000, 2000)
    return coincidence(crystal_a, ring_a, crystal_b, ring_b, tof)


def clinical_spread(seed, frames=1, frame_cycles=FRAME_CYCLES):
    rng = random.Random(seed)

    # Setup, two words a cycle
    words = [tof_scale(RESET_SCALE), slab_window(0, 255, 127)] + table_words()
    cycles = [(words[i], words[i + 1]) for i in range(0, len(words), 2)]

    # Frames
    previous = [None, None]

    def draw(lane):
        if previous[lane] is None or rng.random() >= 0.5:
            previous[lane] = rng.randrange(VIEWS)
        return spread_event(rng, previous[lane])

    cycles.append((frame_start(), draw(1)))
    for frame in range(frames):
        for _ in range(frame_cycles - 1):
            cycles.append((draw(0), draw(1)))
        if frame == frames - 1:
            cycles.append((frame_end(), None))
        else:
            cycles.append((frame_end(), frame_start()))
    return cycles
