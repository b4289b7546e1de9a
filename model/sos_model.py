import math
import os
from fractions import Fraction

LINES = 16
ROWS = 32
PIXELS = LINES * ROWS
SPEEDS = 16
CHANNELS = 64
PARTITIONS = 4
LANES = 8
LANE_CHANNELS = 8
CHANNEL_WORDS = 128
WINDOW_SAMPLES = 385
WINDOW_LAST = 383
ADMISSIBLE_SPAN = 381
HEADER_BEATS = 4
BEATS = HEADER_BEATS + 16 * CHANNEL_WORDS
SLOTS = 32

MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1

ADDR_ID = 0x0000
ADDR_STATUS = 0x0004
ADDR_CLAMP_COUNT = 0x0008
ADDR_PITCH = 0x000C
ADDR_LINE_STEP = 0x0010
ADDR_ROW_STEP = 0x0014
ADDR_LAST_RESULT = 0x0018
ADDR_SPEED_MASK = 0x001C
ADDR_SCALE = 0x0100
ADDR_APOD = 0x0200
ADDR_NUM_MAP = 0x1000
ADDR_DEN_MAP = 0x2000

ID_VALUE = 0x534F5302
ALL_SPEEDS = 0xFFFF

RESULT_OUT_OF_WINDOW = 1 << 25
RESULT_NO_SIGNAL = 1 << 26


def wrap_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def isqrt(value):
    return math.isqrt(value)


def round_half_up(value):
    return math.floor(value + Fraction(1, 2)) if isinstance(value, Fraction) else math.floor(value + 0.5)


def speed(index):
    return 1450 + 10 * index


def scale_table(sample_rate_hz):
    # exact rational rounding, so a different rate gives the same table anywhere
    rate = Fraction(sample_rate_hz)
    return [round_half_up(Fraction(1 << 20) * rate / (speed(s) * 256000)) for s in range(SPEEDS)]


def hanning_table():
    return [round_half_up(65535 * (0.5 - 0.5 * math.cos(2 * math.pi * (g + 1) / 65))) for g in range(CHANNELS)]


def channel_position(g, pitch):
    # pitch is an unsigned register value
    return wrap_signed(((2 * g - 63) * pitch) >> 5, 16)


# registers

class Registers:
    def __init__(self):
        self.pitch = 1229
        self.line_step = 77
        self.row_step = 20
        self.scale = scale_table(40e6)
        self.apod = hanning_table()
        self.speed_mask = ALL_SPEEDS

    def copy(self):
        other = Registers()
        other.pitch = self.pitch
        other.line_step = self.line_step
        other.row_step = self.row_step
        other.scale = list(self.scale)
        other.apod = list(self.apod)
        other.speed_mask = self.speed_mask
        return other

    def read(self, address):
        address &= 0xFFFC
        if address == ADDR_PITCH:
            return self.pitch
        if address == ADDR_LINE_STEP:
            return self.line_step
        if address == ADDR_ROW_STEP:
            return self.row_step
        if address == ADDR_SPEED_MASK:
            return self.speed_mask
        if ADDR_SCALE <= address < ADDR_SCALE + 4 * SPEEDS:
            return self.scale[(address - ADDR_SCALE) // 4]
        if ADDR_APOD <= address < ADDR_APOD + 4 * CHANNELS:
            return self.apod[(address - ADDR_APOD) // 4]
        return None

    def write(self, address, data):
        address &= 0xFFFC
        if address == ADDR_PITCH:
            self.pitch = data & MASK16
        elif address == ADDR_LINE_STEP:
            self.line_step = data & MASK16
        elif address == ADDR_ROW_STEP:
            self.row_step = data & MASK16
        elif address == ADDR_SPEED_MASK:
            self.speed_mask = data & MASK16
        elif ADDR_SCALE <= address < ADDR_SCALE + 4 * SPEEDS:
            self.scale[(address - ADDR_SCALE) // 4] = data & 0x3FFFF
        elif ADDR_APOD <= address < ADDR_APOD + 4 * CHANNELS:
            self.apod[(address - ADDR_APOD) // 4] = data & MASK16


# descriptor

class Descriptor:
    def __init__(self, slot, x_tx, x0, z0):
        self.slot = slot & 31
        self.x_tx = wrap_signed(x_tx, 16)
        self.x0 = wrap_signed(x0, 16)
        self.z0 = wrap_unsigned(z0, 16)

    @classmethod
    def decode(cls, word):
        return cls(word & 31, (word >> 16) & MASK16, (word >> 32) & MASK16, (word >> 48) & MASK16)

    def encode(self):
        return (self.slot
                | (wrap_unsigned(self.x_tx, 16) << 16)
                | (wrap_unsigned(self.x0, 16) << 32)
                | (self.z0 << 48))


# geometry

class Geometry:
    def __init__(self, registers, descriptor):
        self.scale = list(registers.scale)
        self.apod = list(registers.apod)
        self.speed_mask = registers.speed_mask
        self.xc = [channel_position(g, registers.pitch) for g in range(CHANNELS)]
        self.x_tx = descriptor.x_tx
        self.lines = [wrap_signed(descriptor.x0 + line * registers.line_step, 16) for line in range(LINES)]
        self.rows = [wrap_unsigned(descriptor.z0 + row * registers.row_step, 16) for row in range(ROWS)]

    def pixels(self):
        for x in self.lines:
            for z in self.rows:
                yield x, z

    def paths(self, x, z):
        z2 = z * z
        transmit = isqrt((x - self.x_tx) ** 2 + z2)
        return [transmit + isqrt((x - xc) ** 2 + z2) for xc in self.xc]


def sample_index(path, scale):
    t = path * scale
    return t >> 20, (t >> 12) & 0xFF


# paths in real arithmetic, as the channel memory may compute them

def real_position(g, pitch):
    return (2 * g - 63) * pitch / 32


def real_paths(registers, descriptor):
    geometry = Geometry(registers, descriptor)
    positions = [real_position(g, registers.pitch) for g in range(CHANNELS)]
    paths = []
    for x, z in geometry.pixels():
        z2 = float(z * z)
        transmit = math.sqrt((x - geometry.x_tx) ** 2 + z2)
        paths.append([transmit + math.sqrt((x - xc) ** 2 + z2) for xc in positions])
    return paths


# least and largest real path of each channel over the region
def path_range(registers, descriptor):
    by_channel = list(zip(*real_paths(registers, descriptor)))
    return [min(paths) for paths in by_channel], [max(paths) for paths in by_channel]


def recommended_bases(registers, descriptor):
    fast = min(registers.scale)
    least, _ = path_range(registers, descriptor)

    # bases are unsigned, so a least delay under one sample takes base 0
    return [max(0, math.floor(path * fast / 2 ** 20) - 1) for path in least]


# largest real delay span of any channel, fastest least delay to slowest largest delay
def window_span(registers, descriptor):
    least, largest = path_range(registers, descriptor)
    low = min(registers.scale)
    high = max(registers.scale)
    return max((far * high - near * low) / 2 ** 20 for near, far in zip(least, largest))


def is_admissible(registers, descriptor):
    return window_span(registers, descriptor) <= ADMISSIBLE_SPAN


# least and largest k - base(g) of the block over pixels, speeds and channels
def window_positions(registers, descriptor, bases):
    geometry = Geometry(registers, descriptor)
    low = min(geometry.scale)
    high = max(geometry.scale)
    least = None
    largest = None
    for x, z in geometry.pixels():
        for g, path in enumerate(geometry.paths(x, z)):
            # k is monotonic in SCALE, so the extreme entries bound every speed
            first = ((path * low) >> 20) - bases[g]
            last = ((path * high) >> 20) - bases[g]
            least = first if least is None else min(least, first)
            largest = last if largest is None else max(largest, last)
    return least, largest


# channel data

def decode_load(beats):
    if len(beats) != BEATS:
        raise ValueError(f"a region needs {BEATS} beats, got {len(beats)}")
    bases = [0] * CHANNELS
    words = [[0] * CHANNEL_WORDS for _ in range(CHANNELS)]
    for h in range(HEADER_BEATS):
        for j in range(PARTITIONS):
            word = (beats[h] >> (64 * j)) & MASK64
            for i in range(4):
                bases[16 * j + 4 * h + i] = (word >> (16 * i)) & MASK16
    for b in range(BEATS - HEADER_BEATS):
        for j in range(PARTITIONS):
            words[16 * j + b // CHANNEL_WORDS][b % CHANNEL_WORDS] = (beats[HEADER_BEATS + b] >> (64 * j)) & MASK64
    return bases, words


# beats of one region from 64 bases and 64 windows of 385 signed samples
def encode_load(bases, samples):
    words = []
    for g in range(CHANNELS):
        window = samples[g]
        if len(window) != WINDOW_SAMPLES:
            raise ValueError(f"channel {g} has {len(window)} samples")
        channel_words = []
        for w in range(CHANNEL_WORDS):
            word = 0
            for i in range(4):
                word |= wrap_unsigned(window[3 * w + i], 16) << (16 * i)
            channel_words.append(word)
        words.append(channel_words)
    beats = []
    for h in range(HEADER_BEATS):
        beat = 0
        for j in range(PARTITIONS):
            for i in range(4):
                beat |= wrap_unsigned(bases[16 * j + 4 * h + i], 16) << (64 * j + 16 * i)
        beats.append(beat)
    for b in range(BEATS - HEADER_BEATS):
        beat = 0
        for j in range(PARTITIONS):
            beat |= words[16 * j + b // CHANNEL_WORDS][b % CHANNEL_WORDS] << (64 * j)
        beats.append(beat)
    return beats


def word_sample(word, position):
    return wrap_signed(word >> (16 * position), 16)


# lane datapath

def clamp_window(r, f):
    if r < 0:
        return 0, 0, True
    if r > WINDOW_LAST:
        return WINDOW_LAST, 0xFF, True
    return r, f, False


# macro (0 for u_ram_lo, 1 for u_ram_hi), macro address and pair position
def bank_address(channel, r):
    return channel // 4, CHANNEL_WORDS * (channel % 4) + r // 3, r % 3


def interpolate(a, b, f):
    return a + ((f * (b - a)) >> 8)


def apodize(v, weight):
    return (v * weight) >> 16


# apodized sample y and clamp flag of one channel
def channel_sample(words, base, path, scale, weight):
    k, f = sample_index(path, scale)
    r, f, clamped = clamp_window(k - base, f)

    # the pair always comes from one word, as the bank reads it
    word = words[r // 3]
    a = word_sample(word, r % 3)
    b = word_sample(word, r % 3 + 1)
    return apodize(interpolate(a, b, f), weight), clamped


# S, Q and C of each of the eight lanes for one pixel and speed
def lane_sums(geometry, bases, words, paths, s):
    scale = geometry.scale[s]
    sums = []
    for lane in range(LANES):
        total = 0
        squares = 0
        clamps = 0
        for c in range(LANE_CHANNELS):
            g = LANE_CHANNELS * lane + c
            y, clamped = channel_sample(words[g], bases[g], paths[g], scale, geometry.apod[g])
            total += y
            squares += y * y
            clamps += clamped
        sums.append((total, squares, clamps))
    return sums


# combine and result

def coherence_factor(num, den):
    if den == 0:
        return 0
    return min(65535, (num * 65536) // den)


def enabled_speeds(mask):
    return [s for s in range(SPEEDS) if (mask >> s) & 1]


# the first enabled speed, replaced by a later enabled one only with a higher CF
def best_speed(factors, mask=ALL_SPEEDS):
    best = None
    for s in enabled_speeds(mask):
        if best is None or factors[s] > factors[best]:
            best = s
    return best


def no_signal(den, mask=ALL_SPEEDS):
    return all(den[s] == 0 for s in enabled_speeds(mask))


# no-signal comes first and then reports speed 0 with CF 0
def choose_speed(factors, den, mask=ALL_SPEEDS):
    if no_signal(den, mask):
        return True, 0, 0
    best = best_speed(factors, mask)
    return False, best, factors[best]


def result_word(slot, best, factor, out_of_window, no_signal):
    return (best
            | (factor << 4)
            | (slot << 20)
            | (RESULT_OUT_OF_WINDOW if out_of_window else 0)
            | (RESULT_NO_SIGNAL if no_signal else 0))


class RegionResult:
    def __init__(self, slot, num, den, clamps, speed_mask=ALL_SPEEDS):
        self.slot = slot
        self.num = num
        self.den = den
        self.clamps = clamps
        self.speed_mask = speed_mask
        self.factors = [coherence_factor(num[s], den[s]) for s in range(SPEEDS)]
        self.no_signal, self.best, self.factor = choose_speed(self.factors, den, speed_mask)
        self.out_of_window = clamps > 0
        self.word = result_word(slot, self.best, self.factor, self.out_of_window, self.no_signal)

    # the same sums chosen under another mask
    def with_mask(self, speed_mask):
        return RegionResult(self.slot, self.num, self.den, self.clamps, speed_mask)


class Block:
    def __init__(self):
        self.registers = Registers()
        self.num_map = [None] * (SLOTS * SPEEDS)
        self.den_map = [None] * (SLOTS * SPEEDS)
        self.clamp_count = 0
        self.last_result = 0
        self.completed = 0

    def write(self, address, data):
        if (address & 0xFFFC) == ADDR_CLAMP_COUNT:
            self.clamp_count = 0
        else:
            self.registers.write(address, data)

    # a read while no region is loaded or computed
    def read(self, address):
        address &= 0xFFFC
        value = self.registers.read(address)
        if value is not None:
            return value
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return (self.completed & 0xFF) << 8
        if address == ADDR_CLAMP_COUNT:
            return self.clamp_count
        if address == ADDR_LAST_RESULT:
            return self.last_result
        for base, entries in ((ADDR_NUM_MAP, self.num_map), (ADDR_DEN_MAP, self.den_map)):
            if base <= address < base + 8 * SLOTS * SPEEDS:
                entry = entries[(address - base) // 8]
                return None if entry is None else (entry >> (32 * ((address >> 2) & 1))) & 0xFFFFFFFF
        return 0

    def run_region(self, descriptor, beats):
        geometry = Geometry(self.registers, descriptor)
        bases, words = decode_load(beats)
        entries = [SPEEDS * descriptor.slot + s for s in range(SPEEDS)]
        clamps = 0

        for pixel, (x, z) in enumerate(geometry.pixels()):
            paths = geometry.paths(x, z)
            for s in range(SPEEDS):
                sums = lane_sums(geometry, bases, words, paths, s)
                total = sum(lane[0] for lane in sums)
                num = total * total
                den = 64 * sum(lane[1] for lane in sums)
                clamps += sum(lane[2] for lane in sums)

                # pixel 0 overwrites what an earlier region left
                entry = entries[s]
                if pixel == 0:
                    self.num_map[entry] = num & MASK64
                    self.den_map[entry] = den & MASK64
                else:
                    self.num_map[entry] = (self.num_map[entry] + num) & MASK64
                    self.den_map[entry] = (self.den_map[entry] + den) & MASK64

        # writes reach the model only between regions, so the choice copy of
        # the mask equals the working copy taken with SCALE
        self.clamp_count = min(self.clamp_count + clamps, (1 << 32) - 1)
        result = RegionResult(descriptor.slot,
                              [self.num_map[e] for e in entries],
                              [self.den_map[e] for e in entries],
                              clamps,
                              geometry.speed_mask)
        self.last_result = result.word
        self.completed += 1
        return result


# case files

END_OF_WRITES = (1 << 48) - 1


def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def read_writes(path):
    writes = []
    for value in read_hex(path):
        if value == END_OF_WRITES:
            return writes
        writes.append((value >> 32, value & 0xFFFFFFFF))
    raise ValueError(f"{path} has no end line")


def expected_lines(result):
    return [result.word, result.clamps] + list(result.num) + list(result.den)


# Each line of masks.hex holds the region's own mask in bits 15:0, written
# before its descriptor, and in bits 31:16 a mask whose write may meet the
# acceptance, so that the region may use either. A case without the file
# writes no mask of its own.
def read_masks(folder):
    path = os.path.join(folder, "masks.hex")
    if not os.path.isfile(path):
        return None
    return [(value & MASK16, (value >> 16) & MASK16) for value in read_hex(path)]


# results of a case folder, read back from its own files
def run_case(folder):
    block = Block()
    for address, data in read_writes(os.path.join(folder, "regs.hex")):
        block.write(address, data)
    middle = read_writes(os.path.join(folder, "regs_mid.hex"))
    descriptors = read_hex(os.path.join(folder, "desc.hex"))
    beats = read_hex(os.path.join(folder, "load.hex"))
    masks = read_masks(folder)
    if len(beats) != BEATS * len(descriptors):
        raise ValueError(f"{folder}: {len(beats)} beats for {len(descriptors)} regions")
    if masks is not None and len(masks) != len(descriptors):
        raise ValueError(f"{folder}: {len(masks)} masks for {len(descriptors)} regions")

    results = []
    for region, word in enumerate(descriptors):
        descriptor = Descriptor.decode(word)
        if masks is not None:
            block.write(ADDR_SPEED_MASK, masks[region][0])
        results.append(block.run_region(descriptor, beats[BEATS * region:BEATS * (region + 1)]))

        # writes made during region 0 count from region 1 on
        if region == 0:
            for address, data in middle:
                block.write(address, data)
    return results


# results under each region's other mask, from the sums of run_case
def alternative_results(folder, results):
    return [result.with_mask(alternative) for result, (_, alternative) in zip(results, read_masks(folder))]


if __name__ == "__main__":
    import sys
    for folder in sys.argv[1:]:
        for region, result in enumerate(run_case(folder)):
            print(f"{folder} region {region}: result {result.word:08x} best {result.best} "
                  f"clamps {result.clamps}")
            print("  CF " + " ".join(str(value) for value in result.factors))
