#!/usr/bin/env python3
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sos_model as model


def check_isqrt():
    assert [model.isqrt(n) for n in (0, 1, 3, 4, 8, 9, 99, 100)] == [0, 1, 1, 2, 2, 3, 9, 10]
    assert model.isqrt(6555121) == 2560
    assert model.isqrt(2 * 65535 ** 2) == 92680
    assert model.isqrt((1 << 34) - 1) == 131071


def check_reset_tables():
    registers = model.Registers()
    assert (registers.pitch, registers.line_step, registers.row_step) == (1229, 77, 20)
    assert registers.scale[0] == 112993
    assert registers.scale[9] == 106390
    assert registers.scale[15] == 102400
    assert registers.apod[0] == 153
    assert registers.apod[31] == registers.apod[32] == 65497
    assert registers.apod == registers.apod[::-1]
    assert min(registers.scale) == registers.scale[15]


def check_channel_position():
    assert model.channel_position(31, 1229) == -39
    assert model.channel_position(32, 1229) == 38
    assert model.channel_position(0, 1229) == -2420
    assert model.channel_position(63, 1229) == 2419
    assert model.channel_position(63, 20000) == 39375 - 65536


def check_wrap():
    assert model.wrap_signed(32767 + 1, 16) == -32768
    assert model.wrap_unsigned(65535 + 21, 16) == 20
    registers = model.Registers()
    registers.write(model.ADDR_LINE_STEP, 1)
    geometry = model.Geometry(registers, model.Descriptor(0, 0, 32767, 65530))
    assert geometry.lines[:2] == [32767, -32768]
    assert geometry.rows[:2] == [65530, 14]


def check_delay():
    # x = 0, z = 10 mm, transmitter on the pixel's line, channel 31, 1,540 m/s
    registers = model.Registers()
    geometry = model.Geometry(registers, model.Descriptor(0, 0, 0, 2560))
    path = geometry.paths(0, 2560)[31]
    assert path == 2560 + 2560
    k, f = model.sample_index(path, registers.scale[9])
    assert (k, f) == (519, 123)


def check_clamp():
    assert model.clamp_window(-1, 77) == (0, 0, True)
    assert model.clamp_window(0, 77) == (0, 77, False)
    assert model.clamp_window(383, 77) == (383, 77, False)
    assert model.clamp_window(384, 77) == (383, 255, True)


def check_bank_address():
    assert model.bank_address(0, 0) == (0, 0, 0)
    assert model.bank_address(3, 5) == (0, 385, 2)
    assert model.bank_address(5, 383) == (1, 255, 2)
    assert model.bank_address(7, 200) == (1, 450, 2)
    assert model.bank_address(4, 201) == (1, 67, 0)


def check_interpolation():
    assert model.interpolate(100, 200, 128) == 150
    assert model.interpolate(200, 100, 1) == 199
    assert model.interpolate(-32767, 32767, 255) == 32511
    assert model.interpolate(5, 9, 0) == 5
    assert model.apodize(-1, 65535) == -1
    assert model.apodize(1000, 32768) == 500
    assert model.apodize(-3, 32768) == -2


def check_pair_from_one_word():
    window = list(range(-192, 193))
    words = model.encode_load([0] * 64, [window] * 64)
    bases, decoded = model.decode_load(words)
    assert model.word_sample(decoded[0][1], 1) == window[4]
    word = decoded[9][127]
    assert [model.word_sample(word, i) for i in range(4)] == window[381:385]

    # a pair at position 2 takes b from the same word, not from the next one
    decoded[9][63] = (decoded[9][63] & ((1 << 48) - 1)) | (1000 << 48)
    half = (191 << 20) | (128 << 12)
    y, clamped = model.channel_sample(decoded[9], 0, half, 1, 65535)
    assert model.word_sample(decoded[9][64], 0) == window[192]
    assert not clamped
    assert y == model.apodize(model.interpolate(window[191], 1000, 128), 65535)


def check_load_layout():
    bases = [1000 + g for g in range(64)]
    samples = [[(g << 8) + (n % 256) - 128 * (g % 2) for n in range(385)] for g in range(64)]
    beats = model.encode_load(bases, samples)
    assert len(beats) == 2052

    # base of global channel 37 (partition 2, local 5) in beat 1, word 2, bits 31:16
    assert (beats[1] >> (64 * 2 + 16)) & 0xFFFF == 1037

    # word 5 of global channel 53 (partition 3, local 5) in beat 4 + 5 * 128 + 5
    word = (beats[4 + 5 * 128 + 5] >> (64 * 3)) & model.MASK64
    assert [model.word_sample(word, i) for i in range(4)] == samples[53][15:19]
    assert model.decode_load(beats)[0] == bases


def check_descriptor():
    descriptor = model.Descriptor(2, -1, -2458, 2560)
    assert descriptor.encode() == 0x0A00F666FFFF0002
    again = model.Descriptor.decode(0x0A00F666FFFF0002)
    assert (again.slot, again.x_tx, again.x0, again.z0) == (2, -1, -2458, 2560)


def check_register_writes():
    registers = model.Registers()
    registers.write(0x000E, 0x12345678)
    registers.write(0x0100 + 4 * 15, 0xFFFFFFFF)
    registers.write(0x0200 + 4 * 63, 0x0001FFFF)
    registers.write(0x0300, 7)
    assert registers.pitch == 0x5678
    assert registers.scale[15] == 0x3FFFF
    assert registers.apod[63] == 0xFFFF


def check_combine():
    assert model.coherence_factor(0, 0) == 0
    assert model.coherence_factor(5, 0) == 0
    assert model.coherence_factor(1, 64) == 1024
    assert model.coherence_factor(64, 64) == 65535
    assert model.coherence_factor(1, 65536) == 1
    assert model.best_speed([5, 7, 7, 1] + [0] * 12) == 1
    assert model.best_speed([0] * 16) == 0
    assert model.result_word(31, 9, 0xFFFF, True, True) == 0x07FFFFF9


def check_admissible():
    registers = model.Registers()
    shallow = model.Descriptor(0, -39, -577, 3840)
    bases = model.recommended_bases(registers, shallow)
    assert model.is_admissible(registers, shallow)
    least, largest = model.window_positions(registers, shallow, bases)
    assert 0 <= least <= 1 and largest <= model.WINDOW_LAST
    assert model.window_positions(registers, shallow, [base + 2 for base in bases])[0] < 0
    assert not model.is_admissible(registers, model.Descriptor(0, 2458, -577, 12288))

    # a least delay under one sample gives base 0, not -1
    registers.pitch = 0
    assert model.recommended_bases(registers, model.Descriptor(0, 0, 0, 0)) == [0] * model.CHANNELS


# random registers and descriptor within the formats, drawn again until the region is admissible
def random_region(generator):
    while True:
        registers = model.Registers()
        kind = generator.randrange(3)
        if kind == 1:
            registers.scale = model.scale_table(generator.uniform(20e6, 60e6))
        elif kind == 2:
            fast = generator.randrange(1 << 14, 1 << 17)
            registers.scale = [min((1 << 18) - 1, round(fast * generator.uniform(1.0, 1.15)))
                               for _ in range(model.SPEEDS)]

        # PITCH stays where every channel position fits its signed 16-bit format
        registers.pitch = generator.randrange(16644)
        registers.line_step = generator.randrange(1 << generator.randrange(1, 11))
        registers.row_step = generator.randrange(1 << generator.randrange(1, 10))
        reach = 1 << generator.randrange(8, 16)
        descriptor = model.Descriptor(0, generator.randrange(-reach, reach), generator.randrange(-reach, reach),
                                      generator.randrange(reach))
        if model.is_admissible(registers, descriptor):
            return registers, descriptor


# least and largest block index k of each channel, and the real path less the block's path
def block_delays(registers, descriptor):
    geometry = model.Geometry(registers, descriptor)
    exact = [geometry.paths(x, z) for x, z in geometry.pixels()]
    by_channel = list(zip(*exact))
    low = min(registers.scale)
    high = max(registers.scale)
    least = [model.sample_index(min(paths), low)[0] for paths in by_channel]
    largest = [model.sample_index(max(paths), high)[0] for paths in by_channel]

    real = model.real_paths(registers, descriptor)
    errors = [value - path for real_row, exact_row in zip(real, exact) for value, path in zip(real_row, exact_row)]
    return least, largest, min(errors), max(errors)


def clamps_any(bases, least, largest):
    return any(low - base < 0 or high - base > model.WINDOW_LAST for base, low, high in zip(bases, least, largest))


def check_base_margin():
    generator = random.Random(381)
    regions = [(model.Registers(), model.Descriptor(0, -39, -577, 3840))]
    regions += [random_region(generator) for _ in range(299)]
    reset_scale = model.Registers().scale

    below = above = 0.0
    reset_below = reset_above = 0.0
    unit_below = unit_above = 0.0
    clamped = []
    tolerance_clamped = []
    floor_clamped = 0
    for registers, descriptor in regions:
        least, largest, low_error, high_error = block_delays(registers, descriptor)
        bases = model.recommended_bases(registers, descriptor)
        if clamps_any(bases, least, largest):
            clamped.append((registers.pitch, descriptor.encode()))

        # block delay t / 2^20 against D, worst at the largest SCALE
        per_unit = max(registers.scale) / 2 ** 20
        below = max(below, high_error * per_unit)
        above = max(above, -low_error * per_unit)
        unit_below = max(unit_below, high_error)
        unit_above = max(unit_above, -low_error)
        if registers.scale == reset_scale:
            reset_below = max(reset_below, high_error * per_unit)
            reset_above = max(reset_above, -low_error * per_unit)

        # the channel memory may misjudge the least delay by 0.6 samples either way
        near, _ = model.path_range(registers, descriptor)
        fast = min(registers.scale) / 2 ** 20
        if registers.scale == reset_scale:
            for error in (-0.6, 0.6):
                shifted = [max(0, math.floor(path * fast + error) - 1) for path in near]
                if clamps_any(shifted, least, largest):
                    tolerance_clamped.append((error, descriptor.encode()))

        # the floor of the least delay, without the sample of margin
        floor_bases = [math.floor(path * fast) for path in near]
        floor_clamped += clamps_any(floor_bases, least, largest)

    tables = sum(registers.scale == reset_scale for registers, _ in regions)
    print(f"  {len(regions)} admissible regions ({tables} with the reset SCALE table)")
    print(f"  block delay below D by up to {below:.3f} samples ({reset_below:.3f} with the reset table), "
          f"{unit_below:.3f} length units")
    print(f"  block delay above D by up to {above:.3f} samples ({reset_above:.3f} with the reset table), "
          f"{unit_above:.3f} length units")
    print(f"  recommended bases: {len(clamped)} regions clamp, "
          f"with 0.6 samples of error in the least delay: {len(tolerance_clamped)}")
    print(f"  bases at the floor of the least delay: {floor_clamped} regions clamp")
    assert not clamped, f"recommended bases clamp in {clamped[:4]}"
    assert not tolerance_clamped, f"bases with 0.6 samples of error clamp in {tolerance_clamped[:4]}"
    assert unit_below < 3 and unit_above < 1
    assert reset_below < 0.35 and reset_above < 0.15
    assert floor_clamped > 0, "bases without the sample of margin never clamped, so the check cannot see a fault"


def check_region_tie_and_reuse():
    registers = model.Registers()
    descriptor = model.Descriptor(4, -39, -577, 3840)
    bases = model.recommended_bases(registers, descriptor)
    block = model.Block()
    flat = block.run_region(descriptor, model.encode_load(bases, [[1000] * 385] * 64))
    assert len(set(flat.factors)) == 1 and flat.best == 0 and flat.clamps == 0
    zero = block.run_region(descriptor, model.encode_load(bases, [[0] * 385] * 64))
    assert zero.no_signal and zero.word == (4 << 20) | model.RESULT_NO_SIGNAL
    assert block.num_map[64:80] == [0] * 16


def check_speed_mask_register():
    registers = model.Registers()
    assert registers.speed_mask == 0xFFFF
    assert registers.copy().speed_mask == 0xFFFF
    registers.write(0x001E, 0x12345678)
    assert registers.speed_mask == 0x5678
    assert registers.copy().speed_mask == 0x5678

    block = model.Block()
    assert block.read(model.ADDR_ID) == 0x534F5302
    assert block.read(model.ADDR_SPEED_MASK) == 0xFFFF
    block.write(model.ADDR_SPEED_MASK, 0xFFFFFFFF)
    assert block.read(model.ADDR_SPEED_MASK) == 0xFFFF
    block.write(model.ADDR_SPEED_MASK, 0x0001_0000)
    assert block.read(0x001D) == 0
    assert block.read(0x0020) == 0

    # the working copy is taken with SCALE, and later writes leave it
    geometry = model.Geometry(registers, model.Descriptor(0, 0, 0, 2560))
    registers.write(model.ADDR_SPEED_MASK, 0x0F00)
    assert geometry.speed_mask == 0x5678


# the choice as the specification states it, written apart from the model's loop
def reference_choice(factors, den, mask):
    enabled = [s for s in range(model.SPEEDS) if mask & (1 << s)]
    if not enabled or all(den[s] == 0 for s in enabled):
        return True, 0, 0
    best = max(enabled, key=lambda s: (factors[s], -s))
    return False, best, factors[best]


def mask_rule_faults(choose):
    faults = []
    zero = [0] * model.SPEEDS
    signal = [4096 * (s + 1) for s in range(model.SPEEDS)]
    directed = [
        ("zero numerator at every speed, mask 0x0002", zero, signal, 0x0002, (False, 1, 0)),
        ("mask 0 with signal", [100 + s for s in range(model.SPEEDS)], signal, 0x0000, (True, 0, 0)),
        ("mask 0x0002 on an all-zero region", zero, zero, 0x0002, (True, 0, 0)),
        ("higher CF on a disabled speed", [900] + [10] * 15, signal, 0xFFFE, (False, 1, 10)),
        ("tie between enabled speeds", [5, 7, 7, 7, 1] + [0] * 11, signal, 0x000C, (False, 2, 7)),
        ("enabled zero denominator beside an enabled signal", zero[:5] + [300] + zero[6:],
         [0] * 5 + [64] + [0] * 10, 0x0021, (False, 5, 300)),
        ("signal only on disabled speeds", [0] * 8 + [50] * 8, [0] * 8 + [64] * 8, 0x00FF, (True, 0, 0)),
        ("reset mask, all-zero region", zero, zero, 0xFFFF, (True, 0, 0)),
        ("reset mask, lowest index on a tie", [3, 9, 9] + [0] * 13, signal, 0xFFFF, (False, 1, 9)),
    ]
    for name, factors, den, mask, expected in directed:
        actual = tuple(choose(factors, den, mask))
        if actual != expected:
            faults.append(f"{name}: {actual}, expected {expected}")

    # random factors with few distinct values so that ties are common
    generator = random.Random(1102)
    for _ in range(3000):
        factors = [generator.choice([0, 1, 2, 65535]) for _ in range(model.SPEEDS)]
        den = [generator.choice([0, 0, 64]) for _ in range(model.SPEEDS)]
        factors = [value if weight else 0 for value, weight in zip(factors, den)]
        mask = generator.choice([0, 0xFFFF, 1 << generator.randrange(16), generator.randrange(1 << 16)])
        actual = tuple(choose(factors, den, mask))
        expected = reference_choice(factors, den, mask)
        if actual != expected:
            faults.append(f"factors {factors}, den {den}, mask {mask:04x}: {actual}, expected {expected}")
            break
    return faults


def check_speed_mask_choice():
    faults = mask_rule_faults(model.choose_speed)
    assert not faults, faults[:4]

    # the reset mask gives release 1.0's choice
    generator = random.Random(1101)
    for _ in range(2000):
        factors = [generator.randrange(4) for _ in range(model.SPEEDS)]
        best = 0
        for s in range(1, model.SPEEDS):
            if factors[s] > factors[best]:
                best = s
        assert model.best_speed(factors) == best

    # a planted rule with the mask on the update alone must be caught
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases",
                        "model_mask_update_only.py")
    planted = {}
    with open(path) as handle:
        exec(compile(handle.read(), path, "exec"), planted)
    faults = mask_rule_faults(planted["choose_speed"])
    print(f"  the planted choice fails {len(faults)} mask rules, first: {faults[0] if faults else None}")
    assert faults, "the planted choice passed, so the mask checks cannot see a fault"


def check_speed_mask_result():
    num = [0] * 16
    den = [64 * (s + 1) for s in range(16)]
    zero = model.RegionResult(6, num, den, 0, 0x0002)
    assert zero.word == (6 << 20) | 1 and not zero.no_signal

    # clamps count every speed, and the no-signal word clears speed and CF
    num = [4 * (s + 1) for s in range(16)]
    masked = model.RegionResult(6, num, den, 17, 0x0000)
    assert masked.no_signal and masked.clamps == 17
    assert masked.word == (6 << 20) | model.RESULT_OUT_OF_WINDOW | model.RESULT_NO_SIGNAL
    assert masked.with_mask(0xFFFF).word == (6 << 20) | model.RESULT_OUT_OF_WINDOW | (4096 << 4)
    assert masked.with_mask(0x0100).word == (6 << 20) | model.RESULT_OUT_OF_WINDOW | (4096 << 4) | 8


# each region of a mask case uses its own mask, and the other mask gives another result
def check_mask_case_regions():
    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases",
                          "mask_load")
    masks = model.read_masks(folder)
    results = model.run_case(folder)
    for region, (result, (mask, _)) in enumerate(zip(results, masks)):
        assert result.speed_mask == mask
        assert not result.no_signal and mask & (1 << result.best), f"region {region}"
        other = result.with_mask(mask ^ 0x0FF0)
        assert other.word != result.word, f"region {region} gives the same result under both masks"


def main():
    checks = [value for name, value in globals().items() if name.startswith("check_")]
    failed = 0
    for check in checks:
        try:
            check()
        except Exception:
            failed += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc()
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
