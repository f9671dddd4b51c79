#!/usr/bin/env python3
"""Haapsalu-BLFF testbench cases of the 256-word derivative

The cases are written by the reference model at a depth of 256 words, with
the operations, streams and checks of tests/cases/make_cases.py, which is
imported and left as it is. Every top-level case of the base is carried:

  workload, schedule, harmonics, saturation, filter, reset_core, reset_reg,
  pll_lock, collision, restart, test_mode, drive_status, trigger_edge, limits
      the base's own functions, unchanged. They use no word above 255 and no
      BP_LAST above 255, so only the reset value of SCHEDULE (0x00FF_0010)
      differs where a case reads it.
  speed_grade
      tests/speed_grade/make_speed_grade.py's function, unchanged (24 words,
      BP_LAST 22), with the derivative's reset values.
  registers
      the base's run with the derivative's stored SCHEDULE values (0xFFFF_FFFF
      stores 0x00FF_0010, 0x0155_0009 stores 0x00FF_0009) and its table walk
      over words 0, 255 and 1 << b for b from 0 to 7 instead of 0, 511 and
      1 << b up to 8.
  long_ramp
      256 breakpoints with BP_LAST 255 instead of 258 with BP_LAST 257, so the
      first ramp prefetches breakpoints 254 and 255 and holds at 255, and the
      second keeps its segment of 65,536 samples.

The partition runs (partition_traffic, partition_edges) drive the pins of
blff_harmonic, which both tops share unchanged, and are not carried.

The derivative's own cases are bp_last, ramp_end and window_edges.
"""

import argparse
import os
import sys

# Write no byte code into the locked case folders
sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
sys.path.insert(0, os.path.join(ROOT, "tests", "speed_grade"))

import make_cases as cases  # noqa: E402
import make_speed_grade as speed_grade  # noqa: E402
from make_cases import model  # noqa: E402

GENERATOR = "tests/cases_256/make_cases_256.py"
DEPTH = 256
LAST_WORD = DEPTH - 1
MASK_ALL = cases.MASK_ALL
NAMES = ["F", "G0", "G1", "G2", "G3"]


def address_of(table, word):
    return table * model.WINDOW_WORDS + word


def word_name(table, word):
    return "%s[%d]" % (NAMES[table], word)


class Case(cases.Case):
    def note_table(self, address):
        if address < 0xA00 and model.table_index(address) is None:
            return word_name(address // model.WINDOW_WORDS, address % model.WINDOW_WORDS)
        return super().note_table(address)


def start_from_core_reset(case):
    """Begin with a core reset, so that the run may follow another one in the same simulation."""
    case.op(cases.OP_CORE_RESET, 0, note="core_rst_n low")
    case.op(cases.OP_WAIT_NS, 100)
    case.op(cases.OP_CORE_RESET, 1, note="core_rst_n high")
    case.op(cases.OP_WAIT_READY, note="poll STATUS core ready")
    case.core_start()


def check_stored(case, address, value, stored):
    case.write(address, value)
    case.read(address, stored, note="stored value of 0x%03X" % address)
    if case.state.read(address) != stored:
        raise ValueError("the model stores %08X for %08X at 0x%03X, the case plans %08X"
                         % (case.state.read(address), value, address, stored))


def status_reads(case, first_line, planned):
    """Hold the model's SEQ_STATUS values, read from the script from first_line on, to the planned ones."""
    found = [int(line.split()[3], 16) for line in case.script[first_line:]
             if line.startswith("%02X %08X" % (cases.OP_READ, model.SEQ_STATUS))]
    if found != planned:
        raise ValueError("SEQ_STATUS reads %s, planned %s" % (["%08X" % v for v in found], ["%08X" % v for v in planned]))


# Carried cases

def case_registers():
    case = cases.Case("registers", "register map, reset values, clamps, unmapped addresses, tables")
    case.core_start()

    # Reset values
    for address, value in sorted(model.RESET_VALUES.items()):
        case.read(address, value, note="reset value of 0x%03X" % address)
    case.read(model.SEQ_STATUS, 0, note="reset value of SEQ_STATUS")
    case.read(model.DRIVE_STATUS, 0, note="reset value of DRIVE_STATUS")
    case.read(model.STATUS, 0x3, note="STATUS locked and ready")
    case.read(model.PLL_CTRL, 0x301, note="reset value of PLL_CTRL")

    # Fields, unused bits and clamps
    patterns = [
        (model.CTRL, 0xFFFF_FFFF, 0xF),
        (model.CTRL, 0x5A5A_5A5A, 0xA),
        (model.HARMONIC, 0xFFFF_FFFF, 0xFFFF),
        (model.HARMONIC, 0x1234_9ABC, 0x9ABC),
        (model.SCHEDULE, 0xFFFF_FFFF, 0x00FF_0010),
        (model.SCHEDULE, 0x0000_0000, 0x0001_0004),
        (model.SCHEDULE, 0x0005_0003, 0x0005_0004),
        (model.SCHEDULE, 0x00AA_0011, 0x00AA_0010),
        (model.SCHEDULE, 0xFE00_FFEF, 0x0001_000F),
        (model.SCHEDULE, 0x0155_0009, 0x00FF_0009),
        (model.PHASE_START, 0xDEAD_BEEF, 0xDEAD_BEEF),
        (model.PHASE_START, 0x2152_4110, 0x2152_4110),
        (model.LPF_COEF, 0xFFFF_FFFF, 0xFFFF),
        (model.LPF_COEF, 0x8765_4321, 0x4321),
    ]
    for address, value, stored in patterns:
        check_stored(case, address, value, stored)

    # Read-only and write-one-to-clear registers
    case.write(model.SEQ_STATUS, 0xFFFF_FFFF, "write SEQ_STATUS, ignored")
    case.read(model.SEQ_STATUS, 0)
    case.write(model.DRIVE_STATUS, 0xFFFF_FFFF, "clear DRIVE_STATUS, no drive word clipped yet")
    case.read_back(model.DRIVE_STATUS, note="DRIVE_STATUS clear")
    case.write(model.STATUS, 0xFFFF_FFFF, "write STATUS, bits 1:0 read-only")
    case.read(model.STATUS, 0x3)
    case.write(model.PLL_CTRL, 0xFFFF_C301, "write PLL_CTRL, unused bits")
    case.read(model.PLL_CTRL, 0x301)

    # Unmapped addresses
    for address in (0xA07, 0xA0A, 0xA0F, 0xA10, 0xB00, 0xDFF, 0xFFF):
        case.write(address, 0xFFFF_FFFF, "write unmapped 0x%03X" % address)
        case.read(address, 0, note="unmapped 0x%03X reads 0" % address)
    for address in (model.CTRL, model.HARMONIC, model.SCHEDULE, model.PHASE_START, model.LPF_COEF):
        case.read_back(address, note="unchanged by unmapped writes")

    # Tables: every address bit and every data bit of all five
    addresses = [0, LAST_WORD] + [1 << b for b in range(8)]
    for table in range(5):
        for i, k in enumerate(addresses):
            word = ((0x1 << ((i + 3 * table) % 32)) ^ (table * 0x0101_0101) ^ (k << 20)) & MASK_ALL
            if i == 0:
                word = MASK_ALL ^ table
            case.write(address_of(table, k), word)
    for table in range(5):
        for k in addresses:
            case.read_back(address_of(table, k))

    # Stored at once during a ramp, used from the next trigger
    words = cases.ramp_tables(21, 6, 0.7e6, 1.1e6)
    case.load_tables(words)
    case.configure(0x3, 0x0021, cases.schedule_word(4, 3), 0)
    signal = cases.Signal(22, tones=[(1, 3000, 0), (2, 2000, 45)], noise=100.0)
    signal.triggers = {30, 400}
    actions = [
        (5, "read", (model.SEQ_STATUS, 0, MASK_ALL)),
        (200, "read", (model.SEQ_STATUS, 0x0001_0003, MASK_ALL)),
        (230, "write", (model.HARMONIC, 0x0035)),
        (270, "read", (model.HARMONIC, 0x0035, MASK_ALL)),
        (300, "write", (model.SCHEDULE, cases.schedule_word(16, 5))),
        (330, "read", (model.SCHEDULE, cases.schedule_word(16, 5), MASK_ALL)),
        (380, "read_at", (model.SEQ_STATUS, 0x0002_0000, 406, 412)),
        (500, "write", (model.SCHEDULE, cases.schedule_word(4, 3))),
        (540, "read", (model.SCHEDULE, cases.schedule_word(4, 3), MASK_ALL)),
        (600, "read", (model.SEQ_STATUS, 0x0001_0000, MASK_ALL)),
        (700, "read", (0x201, words[1][1], MASK_ALL)),
    ]
    case.stream(800, signal, actions, note="writes during a ramp take effect at the next trigger")
    return case


def case_long_ramp():
    case = cases.Case("long_ramp", "breakpoints up to 255, and one segment of 65,536 samples", False)
    start_from_core_reset(case)

    # Breakpoints 0 to 2 serve the second ramp. Their frequency steps have
    # bit 8 clear, and high harmonic numbers turn a small phase error over
    # the long segment into drive counts.
    count = DEPTH
    words = cases.ramp_tables(171, count, 0.5e6, 1.9e6)
    step = 0x00A0_1234
    words[0][0] = cases.frequency_word(0.8e6)
    words[0][1] = words[0][0] + step
    words[0][2] = words[0][1] + step
    case.load_tables(words)
    case.configure(0xF, 0x37BF, cases.schedule_word(4, count - 1), 0x1000_0000)
    signal = cases.Signal(172, tones=[(15, 900, 0), (11, 900, 30), (7, 900, 60), (3, 900, 90)], noise=100.0)

    # The first ramp prefetches breakpoints 254 and 255, the second has
    # SEG_SHIFT 16 and prefetches breakpoint 2 in the last frame of its first
    # segment, 65,536 samples after it starts.
    first = 20
    second = first + 16 + (count - 1) * 16 + 250
    signal.triggers = {first, second}
    actions = [(second - 100, "write", (model.SCHEDULE, cases.schedule_word(16, 2)))]
    case.stream(second + 16 + (1 << 16) + 600, signal, actions, note="two long ramps")
    return case


# Cases at the derivative's edges

def case_bp_last():
    case = Case("bp_last", "BP_LAST stored clamped to 1 to 255 with bit 24 reading 0, "
                "and a one-segment ramp from BP_LAST written 0", False)
    start_from_core_reset(case)
    case.read(model.SCHEDULE, 0x00FF_0010, note="reset value of SCHEDULE, BP_LAST 255")

    # Values across the clamp, with SEG_SHIFT moved each time and the bits above 24 set twice
    patterns = [
        (0x0000_0005, 0x0001_0005),
        (0x00FF_0006, 0x00FF_0006),
        (0x0100_0007, 0x00FF_0007),
        (0x012C_0008, 0x00FF_0008),
        (0x01FF_0009, 0x00FF_0009),
        (0x0001_000A, 0x0001_000A),
        (0x00FE_000B, 0x00FE_000B),
        (0x0080_000C, 0x0080_000C),
        (0x007F_000D, 0x007F_000D),
        (0x0101_000E, 0x00FF_000E),
        (0x0180_000F, 0x00FF_000F),
        (0xFF7F_0010, 0x00FF_0010),
        (0xFE00_0004, 0x0001_0004),
        (0x0002_0010, 0x0002_0010),
    ]
    for value, stored in patterns:
        check_stored(case, model.SCHEDULE, value, stored)

    # BP_LAST written 0 runs one segment and holds breakpoint 1; breakpoint 2 must never be used
    words = cases.ramp_tables(301, 3, 0.6e6, 1.4e6)
    case.load_tables(words)
    case.configure(0xF, 0x4321, 0x0000_0004, 0x0800_0000)
    case.read(model.SCHEDULE, 0x0001_0004, note="BP_LAST written 0 stores 1")
    signal = cases.Signal(302, tones=[(h, 1100, 30 * h) for h in range(1, 5)], noise=200.0)
    signal.triggers = {20}
    status = (160, "read", (model.SEQ_STATUS, None, MASK_ALL))
    first_line = len(case.script)
    _, _, final = case.stream(400, signal, [status], note="one segment, then the hold on breakpoint 1")
    status_reads(case, first_line, [0x0001_0001])
    if max(k for _, k in final.reads) != 1:
        raise ValueError("the one-segment ramp reads a breakpoint above 1")
    return case


def case_ramp_end():
    case = Case("ramp_end", "a ramp to breakpoint 255 from BP_LAST written 256, held until the next trigger",
                False)
    start_from_core_reset(case)

    # Every word of the five tables, with breakpoints 0 and 255 far apart
    words = cases.ramp_tables(311, DEPTH, 0.5e6, 1.9e6)
    case.load_tables(words)
    case.configure(0xF, 0x7531, 0x0100_0005, 0x2000_0000)
    case.read(model.SCHEDULE, 0x00FF_0005, note="BP_LAST written 256 stores 255")

    # Segments of 32 samples reach breakpoint 255 at sample 36 + 255 * 32
    signal = cases.Signal(312, tones=[(1, 1300, 10), (3, 1100, 70), (5, 900, -50), (7, 700, 160)], noise=200.0)
    segment = 32
    start = 20 + model.RAMP_DELAY
    hold = start + LAST_WORD * segment
    again = hold + 900
    signal.triggers = {20, again}
    aimed = start + 200 * segment
    actions = [
        (aimed - 40, "read_at", (model.SEQ_STATUS, 0x0001_00C8, aimed + 6, aimed + 24)),
        (hold + 100, "read", (model.SEQ_STATUS, None, MASK_ALL)),
        (hold + 300, "write", (model.SCHEDULE, cases.schedule_word(4, 3))),
        (hold + 400, "read", (model.SCHEDULE, cases.schedule_word(4, 3), MASK_ALL)),
        (hold + 600, "read", (model.SEQ_STATUS, None, MASK_ALL)),
        (again + 200, "read", (model.SEQ_STATUS, None, MASK_ALL)),
    ]
    first_line = len(case.script)
    _, _, final = case.stream(again + 400, signal, actions, note="255 segments, the hold, and a short ramp")
    status_reads(case, first_line, [0x0001_00FF, 0x0001_00FF, 0x0001_0003])
    if max(k for _, k in final.reads) != LAST_WORD:
        raise ValueError("the ramp does not reach breakpoint 255")
    return case


def case_window_edges():
    case = Case("window_edges", "words 255 and 256 of every window, no alias of the words from 256 on, "
                "and those words during a ramp and in a core reset", False)
    start_from_core_reset(case)

    # Words below 256 first, then the words from 256 on that would alias them
    low = [0, 1, 127, 128, LAST_WORD]
    for table in range(5):
        for i, k in enumerate(low):
            case.write(address_of(table, k), 0x1000_0001 * (table + 1) ^ (k << 12) ^ (0x5A << (4 * i)))
    for table in range(5):
        for k in low:
            high = DEPTH + k
            case.write(address_of(table, high), 0xC0DE_0000 | (table << 12) | k,
                       "write %s, above the table" % word_name(table, high))
    for table in range(5):
        case.read_back(address_of(table, LAST_WORD), note="%s kept" % word_name(table, LAST_WORD))
        for k in low:
            high = DEPTH + k
            case.read(address_of(table, high), 0, note="%s reads 0" % word_name(table, high))
        for k in low:
            if k != LAST_WORD:
                case.read_back(address_of(table, k), note="%s kept, no alias" % word_name(table, k))

    # Words from 256 on are written well before the ramp reads the word below them; the drive must not move
    words = cases.ramp_tables(321, 11, 0.6e6, 1.5e6)
    case.load_tables(words)
    shift = 7
    case.configure(0xF, 0x4321, cases.schedule_word(shift, 10), 0x0400_0000, 0x8000)
    signal = cases.Signal(322, tones=[(h, 1200, 25 * h) for h in range(1, 5)], noise=200.0)
    trigger = 200
    start = trigger + model.RAMP_DELAY
    signal.triggers = {trigger}
    actions = []
    for k in range(11):
        table = k % 5
        if k < 2:
            sample = 40 + 60 * k
        else:
            sample = start + ((k - 1) << shift) - model.FRAME + model.PREFETCH_READ - 90
        actions.append((sample, "write", (address_of(table, DEPTH + k), words[table][k] ^ 0x7FFF_7FFF)))
        actions.append((sample + 45, "read", (address_of(table, DEPTH + k), 0, MASK_ALL)))
    _, _, final = case.stream(start + (10 << shift) + 200, signal, actions,
                              note="writes above the tables ahead of the ramp's reads")
    if sorted(k for _, k in final.reads) != list(range(11)):
        raise ValueError("the ramp does not read breakpoints 0 to 10 once each")

    # In a core reset a table word is refused, and a word from 256 on is acknowledged as an unmapped address is
    case.op(cases.OP_CORE_RESET, 0, note="core_rst_n low")
    case.op(cases.OP_WAIT_NS, 100)
    case.write(model.STATUS, 0x4, "clear STATUS refused bit")
    case.op(cases.OP_READ, address_of(3, DEPTH + 44), MASK_ALL, 0, note="G2[300] in the core reset reads 0")
    case.op(cases.OP_WRITE, address_of(0, 2 * DEPTH - 1), MASK_ALL, note="F[511] in the core reset, ignored")
    case.read(model.STATUS, 0x1, 0x7, note="STATUS locked, core in reset, not refused")
    case.op(cases.OP_READ, address_of(3, 44), MASK_ALL, 0, note="G2[44] in the core reset, refused")
    case.read(model.STATUS, 0x5, 0x7, note="STATUS locked, core in reset, refused")
    case.op(cases.OP_CORE_RESET, 1, note="core_rst_n high")
    case.op(cases.OP_WAIT_READY, note="poll STATUS core ready")
    cases.refused_status(case)
    case.core_start()
    case.read(address_of(3, DEPTH + 44), 0, note="G2[300] reads 0")
    case.read(address_of(0, 2 * DEPTH - 1), 0, note="F[511] reads 0")
    case.read_back(address_of(0, LAST_WORD), note="F[255] kept")
    return case


CASES = [cases.case_workload, case_registers, cases.case_schedule, cases.case_harmonics, cases.case_saturation,
         cases.case_filter, cases.case_reset_core, cases.case_reset_reg, cases.case_pll_lock, cases.case_collision,
         cases.case_restart, cases.case_test_mode, cases.case_drive_status, cases.case_trigger_edge,
         cases.case_limits, case_long_ramp, speed_grade.case_speed_grade, case_bp_last, case_ramp_end,
         case_window_edges]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of the 256-word derivative")
    parser.add_argument("--out", default=HERE, help="folder that receives one folder per run")
    parser.add_argument("--only", nargs="*", help="runs to write")
    parser.add_argument("--width", type=int, default=cases.WIDTH, help="TRIG_WIDTH of the build under test")
    args = parser.parse_args()

    # Case.save and core_start read these from the case generator's module
    model.use_depth(DEPTH)
    cases.GENERATOR = GENERATOR
    cases.WIDTH = args.width

    total = 0
    for make in CASES:
        name = make.__name__[5:]
        if args.only and name not in args.only:
            continue
        print("case %s" % name)
        case = make()
        case.save(args.out)
        print("  %d samples, %d script lines, %d race windows" % (len(case.stimulus), len(case.script), case.windows))
        total += len(case.stimulus)
    print("wrote %d samples in all" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
