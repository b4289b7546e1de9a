#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sos_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CASE_FILES = ["README.txt", "info.txt", "regs.hex", "regs_mid.hex", "desc.hex", "load.hex", "expect.hex"]

TRUE_SPEED = 1540.0
UNIT_MM = 1 / 256


# acquisition

class Acquisition:
    def __init__(self, placements, sample_rate=40e6, frequency=10e6, cycles=1.0, peak=21000, noise=120, seed=1,
                 speed=TRUE_SPEED):
        self.placements = placements
        self.speed = speed
        self.sample_rate = sample_rate
        self.frequency = frequency
        self.cycles = cycles
        self.peak = peak
        self.noise = noise
        self.seed = seed

    # scatterers sit on pixels given by line, row and reflectivity
    def scatterers(self, registers, descriptor):
        return [((descriptor.x0 + line * registers.line_step) * UNIT_MM,
                 (descriptor.z0 + row * registers.row_step) * UNIT_MM,
                 reflectivity) for line, row, reflectivity in self.placements]

    def samples(self, registers, descriptor, bases):
        pitch_mm = registers.pitch / 4096
        x_tx = descriptor.x_tx * UNIT_MM
        samples_per_mm = self.sample_rate / (self.speed * 1e3)
        sigma = self.cycles * self.sample_rate / self.frequency
        omega = 2 * math.pi * self.frequency / self.sample_rate

        echoes = []
        for g in range(model.CHANNELS):
            x_element = (g - 31.5) * pitch_mm
            window = [0.0] * model.WINDOW_SAMPLES
            for x, z, reflectivity in self.scatterers(registers, descriptor):
                path = math.hypot(x - x_tx, z) + math.hypot(x - x_element, z)
                centre = path * samples_per_mm - bases[g]
                first = max(0, math.ceil(centre - 6 * sigma))
                last = min(model.WINDOW_SAMPLES - 1, math.floor(centre + 6 * sigma))
                # a cosine carrier puts the pulse peak at the echo's own delay
                for n in range(first, last + 1):
                    offset = n - centre
                    window[n] += reflectivity * math.exp(-0.5 * (offset / sigma) ** 2) * math.cos(omega * offset)
            echoes.append(window)

        # scale the strongest echo sample to the peak, then add noise
        largest = max(max(abs(value) for value in window) for window in echoes)
        gain = self.peak / largest if largest > 0 else 0.0
        generator = random.Random(self.seed)
        samples = []
        for window in echoes:
            channel = []
            for value in window:
                level = math.floor(value * gain + generator.gauss(0.0, self.noise) + 0.5)
                channel.append(max(-32767, min(32767, level)))
            samples.append(channel)
        return samples


def constant_samples(value):
    return [[value] * model.WINDOW_SAMPLES for _ in range(model.CHANNELS)]


# constant windows whose apodized samples are +level on even channels and
# -level on odd ones, so that S is 0 at every pixel and speed while Q is not
def balanced_samples(apod, level):
    samples = []
    for g, weight in enumerate(apod):
        target = level if g % 2 == 0 else -level
        value = -((-target << 16) // weight)
        if model.apodize(value, weight) != target:
            raise ValueError(f"channel {g}: no sample gives {target} under weight {weight}")
        samples.append([value] * model.WINDOW_SAMPLES)
    return samples


# cases

class Region:
    def __init__(self, slot, x_tx, x0, z0, acquisition=None, constant=None, base_offsets=None, floor_rule=False,
                 balanced=None):
        self.descriptor = model.Descriptor(slot, x_tx, x0, z0)
        self.acquisition = acquisition
        self.constant = constant
        self.balanced = balanced
        self.base_offsets = base_offsets or {}
        self.floor_rule = floor_rule


class Case:
    def __init__(self, name, purpose, regions, writes=(), middle=(), masks=None):
        self.name = name
        self.purpose = purpose
        self.regions = regions
        self.writes = list(writes)
        self.middle = list(middle)
        self.masks = masks


def mm(value):
    return round(value * 256)


def table_writes(pitch=None, line_step=None, row_step=None, scale=None, apod=None):
    writes = []
    if pitch is not None:
        writes.append((model.ADDR_PITCH, pitch))
    if line_step is not None:
        writes.append((model.ADDR_LINE_STEP, line_step))
    if row_step is not None:
        writes.append((model.ADDR_ROW_STEP, row_step))
    for s, value in enumerate(scale or []):
        writes.append((model.ADDR_SCALE + 4 * s, value))
    for g, value in enumerate(apod or []):
        writes.append((model.ADDR_APOD + 4 * g, value))
    return writes


def tukey_weights(flat):
    weights = [0] * model.CHANNELS
    for g in range(model.CHANNELS):
        position = (g + 0.5) / model.CHANNELS
        edge = min(position, 1 - position) * 2 / (1 - flat)
        weights[g] = 65535 if edge >= 1 else round(65535 * (0.5 - 0.5 * math.cos(math.pi * edge)))
    return weights


def triangle_weights():
    return [round(65535 * (1 - abs(g - 31.5) / 32)) for g in range(model.CHANNELS)]


def workload():
    first = Region(0, x_tx=-39, x0=-577, z0=mm(15.0), floor_rule=True,
                   acquisition=Acquisition([(5, 9, 1.0), (10, 17, 0.8), (7, 26, 0.9)], seed=101))
    second = Region(1, x_tx=mm(3.0), x0=mm(-1.0), z0=mm(22.0), floor_rule=True,
                    acquisition=Acquisition([(3, 12, 0.9), (9, 6, 1.0), (12, 22, 0.7), (7, 29, 0.6)], seed=102))
    return Case("workload", "Sustained workload with reset tables: point scatterers at a true speed of "
                "1,540 m/s (index 9) in admissible regions, two slots back to back. The bases are one sample "
                "below the least real delay, as recommended, and no delay is clamped. Bases at the floor of "
                "the least delay, without that sample, would clamp the delays counted below, so the result "
                "would carry the out-of-window flag.", [first, second])


def offcentre():
    # a base one below the rule moves every window position up by one
    lowered = {0: -1, 1: -1, 17: -1, 40: -1, 63: -1}
    region = Region(2, x_tx=mm(13.0), x0=mm(-9.6), z0=mm(10.0), base_offsets=lowered,
                    acquisition=Acquisition([(4, 11, 1.0), (9, 19, 0.9), (13, 25, 0.8)], frequency=8e6, seed=201))
    return Case("offcentre", "Off-centre transmitter: channel 0's least delay (789.49 samples, base 788) lies "
                "at the region's far corner, while its nearest pixel gives 867.90. Bases follow the recommended "
                "rule, except channels 0, 1, 17, 40 and 63, whose bases are one lower. The transmitter sits at "
                "+13.0 mm, where channel 63 spans 380.95 samples, just inside the admissible 381, and its "
                "lowered base takes k - base to 383, the last position without a clamp. At +13.2 mm the span "
                "would be 381.40.", [region])


def deep():
    # raised bases make the shallow delays fall below the window too
    raised = {5: 4, 22: 4, 50: 4}
    region = Region(3, x_tx=mm(9.6), x0=mm(-2.25), z0=mm(48.0), base_offsets=raised,
                    acquisition=Acquisition([(6, 9, 1.0), (11, 22, 0.8), (3, 28, 0.7)], frequency=5e6, seed=301))
    return Case("deep", "Region deeper than the admissible geometry: slow-speed delays at the far rows "
                "clamp at the top of the window, and channels 5, 22 and 50 have bases 4 above the rule, "
                "so their shallow delays clamp at the bottom.", [region])


def config():
    first_apod = tukey_weights(0.5)
    first_apod[10] = 0
    first = Region(31, x_tx=mm(-1.0), x0=mm(-2.0), z0=mm(12.0),
                   acquisition=Acquisition([(6, 12, 1.0), (11, 22, 0.8)], sample_rate=41e6, seed=401))
    second = Region(16, x_tx=mm(2.0), x0=mm(-3.5), z0=mm(25.0),
                    acquisition=Acquisition([(4, 16, 1.0), (10, 9, 0.9)], sample_rate=39e6, frequency=9e6,
                                            seed=402))
    writes = table_writes(pitch=1126, line_step=64, row_step=16, scale=model.scale_table(41e6), apod=first_apod)
    middle = table_writes(pitch=1331, line_step=90, row_step=24, scale=model.scale_table(39e6),
                          apod=triangle_weights())
    return Case("config", "Programmed tables: region 0 runs at PITCH 1126, LINE_STEP 64, ROW_STEP 16, "
                "a 41 MHz SCALE table and a Tukey APOD with channel 10 at 0. The writes in regs_mid.hex "
                "(PITCH 1331, LINE_STEP 90, ROW_STEP 24, a 39 MHz SCALE table and a triangular APOD) "
                "arrive during region 0 and apply to region 1 only.", [first, second], writes, middle)


def zero_tie():
    zero = Region(7, x_tx=-39, x0=mm(-2.25), z0=mm(20.0), constant=0)
    flat = Region(8, x_tx=-39, x0=mm(-2.25), z0=mm(20.0), constant=1000)
    return Case("zero_tie", "Region 0 has only zero samples (no signal, best speed 0, CF 0). Region 1 has "
                "every sample at 1000, so all 16 speeds tie and the lowest index wins.", [zero, flat])


def reuse():
    first = Region(5, x_tx=-39, x0=mm(-2.25), z0=mm(12.0),
                   acquisition=Acquisition([(8, 15, 1.0), (3, 25, 0.6)], frequency=9e6, seed=601))
    second = Region(5, x_tx=mm(-4.8), x0=mm(-4.0), z0=mm(27.0),
                    acquisition=Acquisition([(5, 8, 1.0), (12, 19, 0.7)], peak=9000, seed=602))
    return Case("reuse", "Two regions in slot 5 with different data: region 1's map entries hold "
                "only its own sums.", [first, second])


def extreme():
    # a narrow table at about 71 MHz keeps most of the far region inside the window
    narrow = [190000 - 100 * s for s in range(model.SPEEDS)]
    far = Region(30, x_tx=32767, x0=-32768, z0=65535 - 31 * 10,
                 acquisition=Acquisition([(3, 7, 1.0), (12, 25, 0.8)], sample_rate=71e6, frequency=9e6, seed=701))
    full = Region(15, x_tx=-32768, x0=32000, z0=65000, constant=-32768)
    writes = table_writes(pitch=16000, line_step=40, row_step=10, scale=narrow, apod=[65535] * model.CHANNELS)
    middle = table_writes(pitch=1229, line_step=77, row_step=20, scale=model.scale_table(40e6))
    return Case("extreme", "Ends of the number formats: region 0 lies at the far corner of the lateral and depth "
                "ranges with PITCH 16000, so the radicands pass 2^32, the roots and paths reach their top bits "
                "and k runs from about 28,000 to 33,500 under a SCALE table of 190000 - 100 s. Every APOD weight "
                "is 65535. Region 1 holds only samples of -32768, so every lane's Q is 2^33 and every CF clips "
                "at 65535, and its lines and rows wrap past the 16-bit limits under the reset geometry that "
                "regs_mid.hex restores.", [far, full], writes, middle)


# speed mask cases

def mask_load():
    first = Region(9, x_tx=-39, x0=mm(-2.0), z0=mm(14.0),
                   acquisition=Acquisition([(4, 8, 1.0), (11, 20, 0.9), (7, 27, 0.8)], seed=901, speed=1500.0))
    second = Region(10, x_tx=mm(2.5), x0=mm(-1.5), z0=mm(18.0),
                    acquisition=Acquisition([(6, 10, 1.0), (12, 24, 0.8)], seed=902, speed=1560.0))
    third = Region(11, x_tx=mm(-3.0), x0=mm(-3.0), z0=mm(21.0),
                   acquisition=Acquisition([(3, 14, 0.9), (10, 5, 1.0), (8, 28, 0.7)], seed=903, speed=1470.0))
    masks = [(0x00F0, 0x00F0), (0x0F00, 0x0F00), (0x00F0, 0x00F0)]
    return Case("mask_load", "Back-to-back regions whose SPEED_MASK alternates between 0x00F0 and 0x0F00: each "
                "region's mask is written during the previous region's load, and the other value during its own. "
                "The scatterers lie at 1,500, 1,560 and 1,470 m/s, so the third region's true speed is masked "
                "off and its best speed is the nearest enabled one.", [first, second, third], masks=masks)


def mask_cases():
    stepped = [Region(20 + index, x_tx=mm(x_tx), x0=mm(-2.25), z0=mm(z0),
                      acquisition=Acquisition(points, seed=911 + 2 * index, speed=speed))
               for index, (x_tx, z0, points, speed) in enumerate([
                   (0.0, 13.0, [(5, 9, 1.0), (10, 21, 0.8)], 1520.0),
                   (-1.5, 19.0, [(6, 6, 0.9), (12, 18, 1.0)], 1580.0)])]
    zero_numerator = Region(22, x_tx=-39, x0=mm(-2.25), z0=mm(20.0), balanced=50)
    masked_signal = Region(23, x_tx=mm(1.0), x0=mm(-2.0), z0=mm(15.0),
                           acquisition=Acquisition([(7, 16, 1.0)], seed=914))
    zero = Region(24, x_tx=-39, x0=mm(-2.25), z0=mm(20.0), constant=0)
    masks = [(0x00F0, 0x0F00), (0x3000, 0x000C), (0x0002, 0x0002), (0x0000, 0x0000), (0x0002, 0x0002)]
    return Case("mask_cases", "Regions 0 and 1 have a SPEED_MASK write of the mask in bits 31:16 of masks.hex "
                "stepped across their descriptor's acceptance, so each uses either the whole old or the whole "
                "new mask. Region 2 has apodized samples of +50 and -50 on alternate channels, so every "
                "numerator is 0 and every denominator is not, and mask 0x0002 gives speed 1 with CF 0 and no "
                "no-signal flag. Region 3 has signal and mask 0, so it sets the no-signal flag with speed and CF "
                "0. Region 4 has only zero samples under mask 0x0002 and sets the no-signal flag with speed 0.",
                stepped + [zero_numerator, masked_signal, zero], masks=masks)


def mask_pitch():
    first = Region(12, x_tx=mm(-1.0), x0=mm(-2.5), z0=mm(16.0),
                   acquisition=Acquisition([(5, 11, 1.0), (9, 23, 0.8)], seed=921, speed=1510.0))
    second = Region(13, x_tx=mm(2.0), x0=mm(-1.0), z0=mm(17.0),
                    acquisition=Acquisition([(10, 9, 1.0), (4, 20, 0.9)], seed=922, speed=1550.0))
    writes = [(model.ADDR_SPEED_MASK, 0x0FF0)]
    middle = table_writes(pitch=1331) + [(model.ADDR_SPEED_MASK, 0x00FC)]
    return Case("mask_pitch", "Region 0 runs with SPEED_MASK 0x0FF0. The writes in regs_mid.hex (PITCH 1331 and "
                "SPEED_MASK 0x00FC) arrive during region 0 and apply to region 1 only. A register port reset "
                "between the two leaves both values.", [first, second], writes, middle)


# partition cases, on the ports of one sos_part

PART_FILES = ["README.txt", "info.txt", "load.hex", "cmd.hex", "expect.hex"]
MASK17 = (1 << 17) - 1
MASK18 = (1 << 18) - 1
MASK32 = (1 << 32) - 1


class Segment:
    def __init__(self, purpose, bases, samples, channels, pixels):
        self.purpose = purpose
        self.bases = bases
        self.samples = samples
        self.channels = channels
        self.pixels = pixels


class PartitionCase:
    def __init__(self, name, purpose, part_id, segments, reset_at):
        self.name = name
        self.purpose = purpose
        self.part_id = part_id
        self.segments = segments
        self.reset_at = reset_at


def channel_command(g, position, weight):
    return 1 | (g << 1) | (model.wrap_unsigned(position, 16) << 7) | (weight << 23)


def pixel_command(x, z2, transmit, scale):
    return (model.wrap_unsigned(x, 16) << 1) | (z2 << 17) | (transmit << 49) | (scale << 66)


def region_segment(registers, descriptor, acquisition, part_id, generator):
    geometry = model.Geometry(registers, descriptor)
    bases = model.recommended_bases(registers, descriptor)
    samples = acquisition.samples(registers, descriptor, bases)

    # other partitions' channel commands carry other values, which this one must not take
    channels = []
    for g in range(model.CHANNELS):
        if g // 16 == part_id:
            channels.append((geometry.xc[g], geometry.apod[g]))
        else:
            channels.append((-geometry.xc[g], generator.randrange(1 << 16)))

    pixels = []
    for line in range(model.LINES):
        for row in (3 * line % model.ROWS, (3 * line + 11) % model.ROWS, (3 * line + 22) % model.ROWS):
            x = geometry.lines[line]
            z = geometry.rows[row]
            transmit = model.isqrt((x - geometry.x_tx) ** 2 + z * z)
            for s in range(model.SPEEDS):
                pixels.append((x, z * z, transmit, geometry.scale[s]))
    text = (f"{len(pixels)} pixel commands of three rows a line over region 1 of the workload case, "
            f"with the reset tables")
    return Segment(text, bases, samples, channels, pixels)


def format_segment(part_id, count, generator):
    extremes = [-32768, 32767, -1, 0]
    samples = []
    for g in range(model.CHANNELS):
        window = [generator.randrange(-32768, 32768) for _ in range(model.WINDOW_SAMPLES)]
        for n in range(0, model.WINDOW_SAMPLES, 7):
            window[n] = extremes[(n // 7 + g) % len(extremes)]
        samples.append(window)

    # each lane's channels lie close together with close bases, so that a delay aimed at one
    # channel brings most of its lane into the window, apart from one channel at each end of the format
    bases = []
    channels = []
    for lane in range(model.LANES):
        base = generator.randrange(30000)
        centre = generator.randrange(-30000, 30000)
        for c in range(model.LANE_CHANNELS):
            bases.append(base + generator.randrange(16))
            position = centre + generator.randrange(-400, 400)
            if c == 3:
                position = -32768 if lane % 2 == 0 else 32767
            weight = 65535 if c == 5 else generator.randrange(1 << 16)
            channels.append((position, weight))

    pixels = []
    for n in range(count):
        x = generator.randrange(-32768, 32768)
        z2 = generator.randrange(1 << 32)
        scale = generator.randrange(1 << 14, 1 << 18)
        transmit = generator.randrange(1 << 17)
        if n % 4 != 3:
            g = 16 * part_id + 8 * (n % 2) + (n // 2 % 4) * 2
            receive = model.isqrt((x - channels[g][0]) ** 2 + z2)
            target = max(bases[g] + generator.randrange(-8, 392), 1)
            if (target << 20) > MASK18 * (transmit + receive):
                transmit = MASK17 - generator.randrange(4096)
            aimed = -(-(target << 20) // (transmit + receive))
            if aimed <= MASK18:
                scale = aimed
        pixels.append((x, z2, transmit, scale))
    if count > 3:
        pixels[1] = (-32768, MASK32, MASK17, MASK18)
        pixels[3] = (32767, 0, 0, 1)
    text = (f"{count} pixel commands with random fields over the whole of their formats, aimed through SCALE "
            f"at one channel's window in three of four, with random samples, bases and channel commands, "
            f"and extreme values among them")
    return Segment(text, bases, samples, channels, pixels)


def partition():
    generator = random.Random(801)
    registers = model.Registers()
    descriptor = model.Descriptor(1, mm(3.0), mm(-1.0), mm(22.0))
    acquisition = Acquisition([(3, 12, 0.9), (9, 6, 1.0), (12, 22, 0.7), (7, 29, 0.6)], seed=102)
    segments = [region_segment(registers, descriptor, acquisition, 2, generator),
                format_segment(2, 768, generator)]
    return PartitionCase("partition", "Partition 2 on its own ports: each segment loads the banks and bases, "
                         "sends all 64 channel commands and then pixel commands at spacings of 8 to 40 cycles, "
                         "with random values on the data lines between transfers. The last segment resets the "
                         "partition after its pixel command given on the first line, with commands in flight, "
                         "and then sends its load, channel commands and unanswered pixel commands again.",
                         2, segments, 384)


def partition_load(part_id, segment):
    lines = []
    for index, beat in enumerate(model.encode_load(segment.bases, segment.samples)):
        word = (beat >> (64 * part_id)) & model.MASK64
        header = index < model.HEADER_BEATS
        address = index if header else index - model.HEADER_BEATS
        lines.append((int(header) << 75) | (address << 64) | word)
    return lines


def partition_commands(segment):
    commands = [channel_command(g, position, weight) for g, (position, weight) in enumerate(segment.channels)]
    commands.extend(pixel_command(x, z2, transmit, scale) for x, z2, transmit, scale in segment.pixels)
    return commands


# replays the files as the partition sees them and gives S, Q and C of both lanes per pixel command
def partition_sums(part_id, loads, commands):
    bases = [0] * 16
    words = [[0] * model.CHANNEL_WORDS for _ in range(16)]
    positions = [0] * 16
    weights = [0] * 16
    for line in loads:
        address = (line >> 64) & 0x7FF
        word = line & model.MASK64
        if line >> 75:
            for i in range(4):
                bases[4 * address + i] = (word >> (16 * i)) & model.MASK16
        else:
            words[address // model.CHANNEL_WORDS][address % model.CHANNEL_WORDS] = word
    results = []
    for command in commands:
        if command & 1:
            g = (command >> 1) & 63
            if g // 16 == part_id:
                positions[g % 16] = model.wrap_signed(command >> 7, 16)
                weights[g % 16] = (command >> 23) & model.MASK16
            continue
        x = model.wrap_signed(command >> 1, 16)
        z2 = (command >> 17) & MASK32
        transmit = (command >> 49) & MASK17
        scale = (command >> 66) & MASK18
        lanes = []
        for lane in range(2):
            total = 0
            squares = 0
            clamps = 0
            for c in range(model.LANE_CHANNELS):
                local = model.LANE_CHANNELS * lane + c
                path = transmit + model.isqrt((x - positions[local]) ** 2 + z2)
                y, clamped = model.channel_sample(words[local], bases[local], path, scale, weights[local])
                total += y
                squares += y * y
                clamps += clamped
            lanes.append((total, squares, clamps))
        results.append(lanes)
    return results


def generate_partition(case, folder):
    os.makedirs(folder, exist_ok=True)
    loads = []
    commands = []
    for segment in case.segments:
        loads.append(partition_load(case.part_id, segment))
        commands.append(partition_commands(segment))
    write_lines(os.path.join(folder, "load.hex"), [f"{line:019x}" for part in loads for line in part])
    write_lines(os.path.join(folder, "cmd.hex"), [f"{command:021x}" for part in commands for command in part])
    pixels = len(case.segments[0].pixels)
    notes = [f"segment {index}: {segment.purpose}" for index, segment in enumerate(case.segments)]
    write_lines(os.path.join(folder, "info.txt"),
                [f"{case.part_id} {len(case.segments)} {pixels} {case.reset_at}", case.purpose] + notes)
    write_lines(os.path.join(folder, "README.txt"),
                ["Generated by python3 model/make_cases.py from the reference model in model/sos_model.py.",
                 "The first line of info.txt gives the partition index, the segments, the pixel commands of "
                 "each segment and the pixel command after which the last segment resets the partition."])

    # expected sums come from the files just written, as the testbench sees them
    loads = model.read_hex(os.path.join(folder, "load.hex"))
    commands = model.read_hex(os.path.join(folder, "cmd.hex"))
    expect = []
    clamped = 0
    for index in range(len(case.segments)):
        part_loads = loads[model.BEATS * index:model.BEATS * (index + 1)]
        part_commands = commands[(model.CHANNELS + pixels) * index:(model.CHANNELS + pixels) * (index + 1)]
        for lanes in partition_sums(case.part_id, part_loads, part_commands):
            value = 0
            for total, squares, clamps in lanes:
                value = (value << 57) | (model.wrap_unsigned(total, 19) << 38) | (squares << 4) | clamps
                clamped += clamps
            expect.append(f"{value:029x}")
    write_lines(os.path.join(folder, "expect.hex"), expect)
    return [f"{len(expect)} pixel commands, {clamped} clamped channel delays"], notes


CASES = [workload, offcentre, deep, config, zero_tie, reuse, extreme, partition, mask_load, mask_cases, mask_pitch]


# files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_list(path, writes):
    write_lines(path, [f"{address:04x}{data:08x}" for address, data in writes] + [f"{model.END_OF_WRITES:012x}"])


# delays that bases at the floor of the least delay, without the sample of margin, would clamp
def floor_rule_clamps(registers, descriptor):
    least, _ = model.path_range(registers, descriptor)
    fast = min(registers.scale)
    bases = [math.floor(path * fast / 2 ** 20) for path in least]
    geometry = model.Geometry(registers, descriptor)
    count = 0
    for x, z in geometry.pixels():
        for g, path in enumerate(geometry.paths(x, z)):
            for scale in geometry.scale:
                count += model.clamp_window(model.sample_index(path, scale)[0] - bases[g], 0)[2]
    return count


def describe(descriptor, registers, span, positions):
    x_first = descriptor.x0 * UNIT_MM
    x_last = (descriptor.x0 + 15 * registers.line_step) * UNIT_MM
    z_first = descriptor.z0 * UNIT_MM
    z_last = (descriptor.z0 + 31 * registers.row_step) * UNIT_MM
    return (f"slot {descriptor.slot}, x_tx {descriptor.x_tx * UNIT_MM:.2f} mm, "
            f"lines {x_first:.2f} to {x_last:.2f} mm, depth {z_first:.2f} to {z_last:.2f} mm, "
            f"real span {span:.2f} samples, k - base from {positions[0]} to {positions[1]}")


def generate(case, folder):
    os.makedirs(folder, exist_ok=True)
    registers = model.Registers()
    for address, data in case.writes:
        registers.write(address, data)

    descriptors = []
    beats = []
    notes = []
    for index, region in enumerate(case.regions):
        if index == 1:
            for address, data in case.middle:
                registers.write(address, data)
        descriptor = region.descriptor
        bases = model.recommended_bases(registers, descriptor)
        for g, offset in region.base_offsets.items():
            bases[g] += offset
        if region.constant is not None:
            samples = constant_samples(region.constant)
        elif region.balanced is not None:
            samples = balanced_samples(registers.apod, region.balanced)
        else:
            samples = region.acquisition.samples(registers, descriptor, bases)
        span = model.window_span(registers, descriptor)
        positions = model.window_positions(registers, descriptor, bases)
        descriptors.append(f"{descriptor.encode():016x}")
        beats.extend(f"{beat:064x}" for beat in model.encode_load(bases, samples))
        text = f"region {index}: " + describe(descriptor, registers, span, positions)
        if region.floor_rule:
            text += f", {floor_rule_clamps(registers, descriptor)} delays clamped with bases at the floor"
        if region.acquisition is not None:
            scatterers = region.acquisition.scatterers(registers, descriptor)
            points = ", ".join(f"({x:.2f}, {z:.2f})" for x, z, _ in scatterers)
            text += (f", scatterers at {points} mm, {region.acquisition.frequency / 1e6:.0f} MHz pulse, "
                     f"{region.acquisition.sample_rate / 1e6:.0f} MHz sampling, noise seed {region.acquisition.seed}")
            if region.acquisition.speed != TRUE_SPEED:
                text += f", {region.acquisition.speed:.0f} m/s"
        elif region.balanced is not None:
            text += f", apodized samples of +{region.balanced} and -{region.balanced} on alternate channels"
        else:
            text += f", every sample {region.constant}"
        if case.masks is not None:
            mask, alternative = case.masks[index]
            text += f", SPEED_MASK {mask:04x}"
            if alternative != mask:
                text += f" or {alternative:04x}"
        notes.append(text)

    write_list(os.path.join(folder, "regs.hex"), case.writes)
    write_list(os.path.join(folder, "regs_mid.hex"), case.middle)
    if case.masks is not None:
        write_lines(os.path.join(folder, "masks.hex"),
                    [f"{(alternative << 16) | mask:08x}" for mask, alternative in case.masks])
    write_lines(os.path.join(folder, "desc.hex"), descriptors)
    write_lines(os.path.join(folder, "load.hex"), beats)
    write_lines(os.path.join(folder, "info.txt"), [str(len(case.regions)), case.purpose] + notes)
    readme = ["Generated by python3 model/make_cases.py from the reference model in model/sos_model.py."]
    if case.masks is not None:
        readme.append("Each line of masks.hex holds the SPEED_MASK of a region in bits 15:0, written before its "
                      "descriptor, and in bits 31:16 a mask whose write may meet the acceptance. expect_alt.hex "
                      "gives each region's result word under the mask in bits 31:16.")
    write_lines(os.path.join(folder, "README.txt"), readme)

    # expected values come from the files just written, as the testbench sees them
    results = model.run_case(folder)
    expect = []
    for result in results:
        expect.extend(f"{value:016x}" for value in model.expected_lines(result))
    write_lines(os.path.join(folder, "expect.hex"), expect)
    if case.masks is not None:
        write_lines(os.path.join(folder, "expect_alt.hex"),
                    [f"{result.word:016x}" for result in model.alternative_results(folder, results)])
    return results, notes


def case_files(case):
    if isinstance(case, PartitionCase):
        return PART_FILES
    if case.masks is not None:
        return CASE_FILES + ["masks.hex", "expect_alt.hex"]
    return CASE_FILES


def build(case, folder):
    if isinstance(case, PartitionCase):
        return generate_partition(case, folder)
    return generate(case, folder)


def report(name, results, notes):
    print(f"{name}")
    for index, result in enumerate(results):
        flags = []
        if result.out_of_window:
            flags.append("out-of-window")
        if result.no_signal:
            flags.append("no-signal")
        print(f"  {notes[index]}")
        print(f"  region {index}: result {result.word:08x}, best speed {result.best} "
              f"({model.speed(result.best)} m/s), CF {result.factor}, "
              f"clamps {result.clamps} {' '.join(flags)}")
        print("    CF by speed: " + " ".join(str(value) for value in result.factors))


def compare(expected_root, actual_root, names, files):
    differences = []
    for name in names:
        for file_name in files[name]:
            expected = os.path.join(expected_root, name, file_name)
            actual = os.path.join(actual_root, name, file_name)
            if not os.path.isfile(actual):
                differences.append(f"{name}/{file_name} is missing")
            elif not filecmp.cmp(expected, actual, shallow=False):
                differences.append(f"{name}/{file_name} differs from the generator's output")
        extra = set(os.listdir(os.path.join(actual_root, name))) - set(files[name]) if os.path.isdir(
            os.path.join(actual_root, name)) else set()
        differences.extend(f"{name}/{file_name} is not generated" for file_name in sorted(extra))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default=CASES_DIR, help="folder of the case folders")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail if --out differs")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()

    builders = {builder.__name__: builder for builder in CASES}
    names = arguments.cases or list(builders)
    unknown = [name for name in names if name not in builders]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))

    if arguments.check:
        files = {}
        with tempfile.TemporaryDirectory(prefix="sos_cases_") as scratch:
            for name in names:
                case = builders[name]()
                build(case, os.path.join(scratch, name))
                files[name] = case_files(case)
            differences = compare(scratch, arguments.out, names, files)
        for line in differences:
            print(f"make_cases: {line}")
        if differences:
            print(f"make_cases: {len(differences)} differences, run python3 model/make_cases.py")
            return 1
        print(f"make_cases: {len(names)} cases match the generator")
        return 0

    for name in names:
        case = builders[name]()
        if isinstance(case, PartitionCase):
            lines, notes = build(case, os.path.join(arguments.out, name))
            print(name)
            for line in notes + lines:
                print(f"  {line}")
        else:
            results, notes = build(case, os.path.join(arguments.out, name))
            report(name, results, notes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
