#!/usr/bin/env python3
# =============================================================================
# dmc_ref.py : reference model of the dmc port behaviour
# =============================================================================

import argparse
import os
import random
import sys

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# -----------------------------------------------------------------------------
# SEC-DED code of one 32-bit beat
# -----------------------------------------------------------------------------

COLUMNS = [value for value in range(256) if bin(value).count("1") == 3][:32]

CLEAN, CORRECTED, UNCORRECTABLE = 0, 1, 2


def check_bits(data):
    check = 0
    for bit in range(32):
        if (data >> bit) & 1:
            check ^= COLUMNS[bit]
    return check


def encode(data):
    return (check_bits(data) << 32) | data


def decode(beat):
    data = beat & 0xFFFFFFFF
    syndrome = (beat >> 32) ^ check_bits(data)
    if syndrome == 0:
        return data, CLEAN
    if syndrome in COLUMNS:
        return data ^ (1 << COLUMNS.index(syndrome)), CORRECTED
    if bin(syndrome).count("1") == 1:
        return data, CORRECTED
    return data, UNCORRECTABLE


def line_status(beats):
    return max(decode(beat)[1] for beat in beats)


# -----------------------------------------------------------------------------
# Busy level with hysteresis
# -----------------------------------------------------------------------------

BUSY_RESET = 0x0430_2010


def busy_fields(register):
    thresholds = [register & 0x7F, (register >> 8) & 0x7F, (register >> 16) & 0x7F]
    return thresholds, (register >> 24) & 0xF


def busy_step(level, occupancy, register):
    thresholds, hysteresis = busy_fields(register)
    up = sum(occupancy >= t for t in thresholds)
    down = sum(occupancy + hysteresis >= t for t in thresholds)
    if up > level:
        return up
    if down < level:
        return down
    return level


def busy_trace(steps, level=0, occupancy=0, register=BUSY_RESET):
    """Settled level after each step, walking occupancy one request at a time."""
    levels = []
    for kind, value in steps:
        if kind == "thresholds":
            register = value
            level = busy_step(level, occupancy, register)
        else:
            while occupancy != value:
                occupancy += 1 if value > occupancy else -1
                level = busy_step(level, occupancy, register)
        levels.append(level)
    return levels


# -----------------------------------------------------------------------------
# Row-hit read throughput
# -----------------------------------------------------------------------------

def peak_mclk_per_line(tccd_l=5, groups=8, nclk_ns=0.909, mclk_ns=1.111):
    """mclk cycles per line on a row-hit read stream spread over bank groups."""
    burst = 2
    tccd_s = 2
    group_bound = tccd_l / groups
    egress_bound = 2 * nclk_ns / mclk_ns
    return max(burst, tccd_s, group_bound, egress_bound)


# -----------------------------------------------------------------------------
# Aged entries of the two queues
# -----------------------------------------------------------------------------

READ, WRITE = "read", "write"


def aged_served(trace):
    """Queue served in each cycle of a trace of (read aged, write aged) flags."""
    served = []
    turn = READ
    for read_aged, write_aged in trace:
        if read_aged and write_aged:
            served.append(turn)
        elif read_aged or write_aged:
            turn = READ if read_aged else WRITE
            served.append(turn)
        else:
            turn = READ
            served.append(None)
    return served


# -----------------------------------------------------------------------------
# Resets of the mclk domain
# -----------------------------------------------------------------------------

# widths of the timing fields that hold an interval before a later command
INTERVAL_WIDTHS = {"tRCD": 6, "tRP": 6, "tRAS": 6, "tRTP": 6, "tRRD_S": 6, "tRRD_L": 6,
                   "tFAW": 6, "tCCD_L": 6, "tWTR_S": 6, "tWTR_L": 6, "tRTW": 6, "tWR": 6,
                   "tRFC": 9}

RESTART_WAIT = 511


def restart_wait():
    """Cycles from the end of mrst_n to the earliest precharge-all."""
    return max((1 << width) - 1 for width in INTERVAL_WIDTHS.values())


def mclk_registers_kept(nclk_reset, mclk_reset):
    """True when the mclk-side configuration registers keep programmed values."""
    return not (nclk_reset and mclk_reset)


def write_cycles(wl):
    """Cycles after a WR at the pins: last data cycle and the earliest completion push."""
    latency = max(wl, 3)
    return latency + 1, latency + 2


# -----------------------------------------------------------------------------
# Timing register writes
# -----------------------------------------------------------------------------

# cycles after the last command or insertion by which the data beats and
# dfi_rddata_en have passed at a latency of 15
DATA_DONE = 18


def waits_for_requests(index):
    """True for a write that applies only after the requests accepted before it."""
    return 0x10 <= index <= 0x17


def insertion_hold():
    """Cycles without a command other than REF before a later request is inserted."""
    return max((1 << width) - 1 for name, width in INTERVAL_WIDTHS.items() if name != "tRFC")


def timing_write_applies(index, queued, reads_out, since_command, since_ref, t_rfc):
    """True in a cycle in which a waiting timing write may leave the insert stage."""
    if queued or reads_out or since_command < DATA_DONE:
        return False
    if (index & 3) == 3:
        return since_ref + 2 >= t_rfc
    return True


def later_spacing(old, new):
    """Shortest spacing from a command before a timing write to a command of a
    request after it, and the spacing that the old or new value needs."""
    return insertion_hold() + 1, max(old, new)


# -----------------------------------------------------------------------------
# Directed cases
# -----------------------------------------------------------------------------

def ecc_vectors():
    """128 beats, eight lines of 16, each beat as (data, mask, expected, status)."""
    generator = random.Random(0x5EC0DED)
    words = [generator.getrandbits(32) for _ in range(128)]
    words[0] = 0x00000000
    words[1] = 0xFFFFFFFF
    words[2] = 0xA5A5A5A5
    masks = [0] * 128

    # line 1 and 2: every single data bit
    for bit in range(32):
        masks[16 + bit] = 1 << bit

    # line 3: every single check bit, then clean beats
    for bit in range(8):
        masks[48 + bit] = 1 << (32 + bit)

    # line 4: data and data
    for k in range(16):
        first = generator.randrange(32)
        second = (first + 1 + generator.randrange(31)) % 32
        masks[64 + k] = (1 << first) | (1 << second)

    # line 5: data and check, check and check
    for k in range(8):
        masks[80 + k] = (1 << generator.randrange(32)) | (1 << (32 + generator.randrange(8)))
    for k in range(8):
        first = generator.randrange(8)
        second = (first + 1 + generator.randrange(7)) % 8
        masks[88 + k] = (1 << (32 + first)) | (1 << (32 + second))

    # line 6: one double among clean beats
    masks[96 + 11] = (1 << 3) | (1 << 30)

    # line 7: singles on every beat but one
    for k in range(15):
        masks[112 + k] = 1 << generator.randrange(40)

    vectors = []
    for data, mask in zip(words, masks):
        expected, status = decode(encode(data) ^ mask)
        vectors.append((data, mask, expected, status))
    return vectors


BUSY_STEPS = [
    ("occupancy", 10), ("occupancy", 20), ("occupancy", 35), ("occupancy", 50),
    ("occupancy", 46), ("occupancy", 43), ("occupancy", 30), ("occupancy", 27),
    ("occupancy", 13), ("occupancy", 11),
    ("thresholds", 0x0212_0C08), ("occupancy", 17), ("occupancy", 15),
    ("occupancy", 9), ("occupancy", 6),
    ("thresholds", 0x0F28_1E14), ("occupancy", 21), ("occupancy", 9),
    ("occupancy", 5), ("thresholds", 0x060C_0A08), ("occupancy", 13), ("occupancy", 5),
    ("occupancy", 3), ("thresholds", BUSY_RESET), ("occupancy", 0),
]


def ecc_lines():
    lines = ["// SEC-DED vectors: {status[3:0], expected[31:0], mask[39:0], check[7:0], data[31:0]}",
             "// Generated by model/dmc_ref.py --write-cases; regenerate rather than edit."]
    for data, mask, expected, status in ecc_vectors():
        word = (status << 112) | (expected << 80) | (mask << 40) | (check_bits(data) << 32) | data
        lines.append("%029x" % word)
    return lines


def busy_lines():
    lines = ["// Busy-level trace: {kind[3:0], value[31:0], level[7:0]}, kind 1 thresholds, 2 occupancy",
             "// Generated by model/dmc_ref.py --write-cases; regenerate rather than edit."]
    for (kind, value), level in zip(BUSY_STEPS, busy_trace(BUSY_STEPS)):
        code = 1 if kind == "thresholds" else 2
        lines.append("%011x" % ((code << 40) | (value << 8) | level))
    return lines


CASE_FILES = {"ecc_vectors.hex": ecc_lines, "busy_trace.hex": busy_lines}


def write_cases(folder):
    for name, builder in CASE_FILES.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(builder()) + "\n")


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def selftest(folder):
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    # code construction
    expect(COLUMNS[:6] == [7, 11, 13, 14, 19, 21], "check-matrix columns")
    expect(len(set(COLUMNS)) == 32, "columns distinct")
    expect(check_bits(0x00000001) == 0x07, "check of bit 0")
    expect(check_bits(0x80000000) == 0x62, "check of bit 31")
    expect(check_bits(0xFFFFFFFF) == 0x03, "check of all ones")

    # every single error corrected, every double flagged
    generator = random.Random(7)
    for _ in range(200):
        data = generator.getrandbits(32)
        beat = encode(data)
        expect(decode(beat) == (data, CLEAN), "clean beat %08x" % data)
        for bit in range(40):
            expect(decode(beat ^ (1 << bit)) == (data, CORRECTED), "single bit %d" % bit)
        first = generator.randrange(40)
        second = (first + 1 + generator.randrange(39)) % 40
        got = decode(beat ^ (1 << first) ^ (1 << second))
        expect(got[1] == UNCORRECTABLE, "double bits %d %d" % (first, second))
        expect(got[0] == (beat ^ (1 << first) ^ (1 << second)) & 0xFFFFFFFF, "double data as received")

    # busy level against hand-worked steps
    expect(busy_trace([("occupancy", 20), ("occupancy", 14), ("occupancy", 11)]) == [1, 1, 0],
           "busy hysteresis on the way down")
    expect(busy_trace([("occupancy", 47), ("occupancy", 48), ("occupancy", 44)]) == [2, 3, 3],
           "busy threshold 3 reached at equality")
    expect(busy_trace([("occupancy", 50), ("thresholds", 0x0040_3020)]) == [3, 2],
           "busy with zero hysteresis")

    # one aged entry at a time, first aged first, the read on a tie
    expect(aged_served([(0, 1), (1, 1), (1, 1), (1, 0), (1, 1), (0, 1)]) ==
           [WRITE, WRITE, WRITE, READ, READ, WRITE], "aged write keeps its turn")
    expect(aged_served([(0, 0), (1, 1), (0, 1)]) == [None, READ, WRITE], "aged in one cycle")

    # resets of mclk
    expect(restart_wait() == RESTART_WAIT, "restart wait covers tRFC")
    expect(mclk_registers_kept(False, True) and mclk_registers_kept(True, False), "kept by one reset")
    expect(not mclk_registers_kept(True, True), "reset by both")
    for wl in range(16):
        last, push = write_cycles(wl)
        expect(last == max(wl, 3) + 1 and push > last, "completion after data at wl %d" % wl)

    # timing writes wait for the requests ahead of them
    expect(all(waits_for_requests(index) for index in range(0x10, 0x15)), "timing indices wait")
    expect(not any(waits_for_requests(index) for index in (0x00, 0x01, 0x02, 0x03, 0x04, 0x05)),
           "caps, thresholds and watermarks apply at once")
    expect(insertion_hold() == 63, "insertion hold covers every 6-bit interval")
    expect(DATA_DONE >= max(write_cycles(15)) + 1 and DATA_DONE >= 15 + 2, "data beats inside the wait")
    expect(not timing_write_applies(0x12, 1, 0, 100, 1000, 266), "queued request holds a timing write")
    expect(not timing_write_applies(0x14, 0, 1, 100, 1000, 266), "outstanding read holds a timing write")
    expect(not timing_write_applies(0x10, 0, 0, DATA_DONE - 1, 1000, 266), "data beats hold a timing write")
    expect(timing_write_applies(0x10, 0, 0, DATA_DONE, 10, 266) and timing_write_applies(0x11, 0, 0, DATA_DONE, 10, 266),
           "other timing writes do not wait for tRFC")
    expect(not timing_write_applies(0x13, 0, 0, DATA_DONE, 200, 266), "tRFC write waits for the last REF")
    expect(timing_write_applies(0x13, 0, 0, DATA_DONE, 264, 266), "tRFC write after the last REF")
    for old in range(64):
        for new in range(64):
            spacing, needed = later_spacing(old, new)
            expect(spacing >= needed, "interval %d then %d" % (old, new))

    # throughput bound
    expect(peak_mclk_per_line() == 2.0, "peak mclk per line")
    expect(peak_mclk_per_line(tccd_l=5, groups=2) == 2.5, "two bank groups")

    # committed cases match the model
    for name, builder in CASE_FILES.items():
        path = os.path.join(folder, name)
        try:
            with open(path) as handle:
                stored = handle.read().split("\n")
        except OSError as error:
            failures.append("%s: %s" % (name, error))
            continue
        stored = [line for line in stored if line]
        expect(stored == builder(), "%s differs from the model" % name)
        for line in stored:
            if line.startswith("//"):
                continue
            if name == "ecc_vectors.hex":
                word = int(line, 16)
                data, check = word & 0xFFFFFFFF, (word >> 32) & 0xFF
                mask, expected, status = (word >> 40) & ((1 << 40) - 1), (word >> 80) & 0xFFFFFFFF, word >> 112
                expect(check == check_bits(data), "%s: check bits of %08x" % (name, data))
                expect(decode(((check << 32) | data) ^ mask) == (expected, status),
                       "%s: decode of %08x mask %010x" % (name, data, mask))

    for text in failures[:20]:
        print("FAIL", text)
    print("selftest %s (%d failures)" % ("failed" if failures else "passed", len(failures)))
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="dmc reference model")
    parser.add_argument("--selftest", action="store_true", help="check the model and the case files")
    parser.add_argument("--write-cases", action="store_true", help="regenerate the case files")
    parser.add_argument("--cases", default=CASES, help="folder of the case files")
    parser.add_argument("--encode", type=lambda text: int(text, 16), help="40-bit beat of a 32-bit word")
    parser.add_argument("--decode", type=lambda text: int(text, 16), help="data and status of a 40-bit beat")
    parser.add_argument("--busy", nargs="+", type=int, help="levels for an occupancy trace")
    parser.add_argument("--throughput", action="store_true", help="row-hit bound in mclk cycles per line")
    options = parser.parse_args()

    if options.write_cases:
        write_cases(options.cases)
    if options.encode is not None:
        print("%010x" % encode(options.encode))
    if options.decode is not None:
        data, status = decode(options.decode)
        print("%08x %d" % (data, status))
    if options.busy:
        print(" ".join(str(level) for level in busy_trace([("occupancy", value) for value in options.busy])))
    if options.throughput:
        print("%.1f" % peak_mclk_per_line())
    if options.selftest:
        return selftest(options.cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
