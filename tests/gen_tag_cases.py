#!/usr/bin/env python3
import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import smap_model as sm  # noqa: E402

OUTPUT = os.path.join(HERE, "tag_cases.svh")
COMMAND = "python3 tests/gen_tag_cases.py"

# COMMANDS
OP_REG_WRITE = 1
OP_APPLY_WAIT = 2
OP_LOAD = 3
OP_WAIT_LOAD = 4
OP_PACKET = 5
OP_WAIT_PACKET = 6
OP_WAIT_OUT = 7
OP_CORE_RESET = 8
OP_ARM_POINT = 9
OP_EXPECT_STATUS = 10
OP_END = 11

# Bits 3 and 9 to 12 are left out, because the bench strobes freely and because a packet cut by a reset, or run
# on either word of the arm-edge case, clips chains that the model cannot know.
STATUS_MASK = 0x1F4

SHIFT_WORD = 0x0C080400
SWAPPED_RU = 5
SWAPPED_MAP = 0xDE5
SAMPLE_LIMIT = 600
COEFF_LIMIT = 6000

ARM_TONES = list(range(80, 100))
ARM_OFFSETS = [(tone, strobe) for tone in range(3) for strobe in range(3)]


# TABLES
class Tables:
    def __init__(self):
        self.commands = []
        self.tones = []
        self.expects = []
        self.words = []
        self.packets = []
        self.cases = []

    def tone_word(self, tone):
        return (int(tone.packet_start) << 116 | int(tone.symbol_end) << 115 | int(tone.symbol_start) << 114
                | tone.ru << 107 | tone.tone << 96 | sm.pack_samples(tone.data))


class Case:
    def __init__(self, tables, name, seed):
        self.tables = tables
        self.name = name
        self.rng = random.Random(seed)
        self.model = sm.SmapModel()
        tables.cases.append((name, len(tables.commands)))

    def command(self, op, a=0, b=0, c=0, d=0):
        self.tables.commands.append((op, a, b, c, d))

    # registers
    def write(self, addr, data):
        self.model.reg_write(addr, data)
        self.command(OP_REG_WRITE, addr, data)

    def stage_set(self, steer_set, mode=0):
        self.write(sm.MODE, mode | (sm.MODE_STEER_SET if steer_set else 0))

    def apply(self, control=sm.CONTROL_APPLY, wait=True):
        self.write(sm.CONTROL, control)
        if wait:
            self.command(OP_APPLY_WAIT)

    def expect_status(self):
        self.command(OP_EXPECT_STATUS, self.model.status() & STATUS_MASK, STATUS_MASK)

    # steering words
    def coeffs(self):
        return [(self.rng.randint(-COEFF_LIMIT, COEFF_LIMIT), self.rng.randint(-COEFF_LIMIT, COEFF_LIMIT))
                for _ in range(4)]

    def set_words(self, groups):
        return [(row, group, sm.pack_coeffs(self.coeffs())) for group in groups for row in range(4)]

    def load(self, words, first=True, last=True, wait=True):
        start = len(self.tables.words)
        for n, (row, group, data) in enumerate(words):
            is_first = first and n == 0
            is_last = last and n == len(words) - 1
            self.model.load(row, group, data, first=is_first, last=is_last)
            self.tables.words.append(int(is_first) << 138 | int(is_last) << 137 | row << 135 | group << 128 | data)
        self.command(OP_LOAD, start, len(words))
        if wait:
            self.command(OP_WAIT_LOAD)

    # packets
    def sample(self):
        return (self.rng.randint(-SAMPLE_LIMIT, SAMPLE_LIMIT), self.rng.randint(-SAMPLE_LIMIT, SAMPLE_LIMIT))

    def symbols(self, layout, swapped_share=0.25):
        symbols = []
        for tones in layout:
            symbol = []
            for k in tones:
                ru = SWAPPED_RU if self.rng.random() < swapped_share else 0
                symbol.append(sm.Tone([self.sample() for _ in range(4)], ru=ru, tone=k & 0x7FF))
            symbols.append(symbol)
        return sm.mark_packet(symbols)

    def define(self, symbols, expected, alternative=None):
        tables = self.tables
        pid = len(tables.packets)
        tin_first = len(tables.tones)
        for symbol in symbols:
            for tone in symbol:
                tables.tones.append(tables.tone_word(tone))
        exp_first = len(tables.expects)
        tables.expects.extend(tables.tone_word(tone) for tone in expected)
        alt_first = -1
        if alternative is not None:
            alt_first = len(tables.expects)
            tables.expects.extend(tables.tone_word(tone) for tone in alternative)
        tin_count = sum(len(symbol) for symbol in symbols)
        tables.packets.append((tin_first, tin_count, exp_first, len(expected), alt_first))
        return pid

    def packet(self, layout, wait=True):
        symbols = self.symbols(layout)
        expected = self.model.send_packet(copy.deepcopy(symbols))
        pid = self.define(symbols, expected)
        self.command(OP_PACKET, pid)
        if wait:
            self.command(OP_WAIT_PACKET, pid)
        return pid

    def finish(self):
        self.expect_status()
        self.command(OP_END)


def tones(first, last):
    return [k & 0x7FF for k in range(first, last + 1)]


def setup(c, groups, complete=True):
    """Both sets loaded with the groups, set 1 active after a short packet, and set 0 the load set."""
    c.write(sm.SHIFT, SHIFT_WORD)
    c.write(sm.RU_MAP_BASE + SWAPPED_RU, SWAPPED_MAP)
    c.load(c.set_words(groups))
    c.stage_set(1)
    c.apply()
    c.packet([tones(0, 3)])
    c.load(c.set_words(groups), last=complete)


# CASES
def case_group_once(tables):
    c = Case(tables, "group_once", 11)
    setup(c, range(0, 12), complete=False)

    # The load into set 0 runs while the tones of groups 1 and 2 read set 1, so that writes fall between reads
    # that hit the tag.
    c.packet([tones(16, 47)], wait=False)
    c.load(c.set_words(range(0, 12)), first=False, wait=False)
    c.command(OP_WAIT_PACKET, len(tables.packets) - 1)
    c.command(OP_WAIT_LOAD)
    c.packet([tones(16, 47), tones(16, 47)])

    c.stage_set(0)
    c.apply()
    c.packet([tones(0, 31)])
    c.finish()


def case_next_group(tables):
    c = Case(tables, "next_group", 12)
    groups = [0, 2, 3, 4, 15, 16, 63, 64, 127]
    setup(c, groups)

    # group boundaries that flip one, five and all seven group bits, and the wrap from tone 2047 to 0
    c.packet([tones(40, 79)])
    c.packet([tones(0xF8, 0x107), tones(0x3F8, 0x407)])
    c.packet([tones(2040, 2047 + 8)])

    c.stage_set(0)
    c.apply()
    c.packet([tones(0x3FC, 0x404), tones(47, 49)])
    c.finish()


def case_new_set(tables):
    c = Case(tables, "new_set", 13)
    setup(c, range(0, 4))

    # Each packet starts on the other set in the group where the one before it ended.
    c.packet([tones(16, 27)], wait=False)
    c.stage_set(0)
    c.apply()
    c.packet([tones(24, 39)], wait=False)
    c.stage_set(1)
    c.apply()
    c.packet([tones(36, 47)])

    # the same set and group as the last read, after a packet start
    c.packet([tones(40, 43)])
    c.finish()


def case_arm_edge(tables):
    c = Case(tables, "arm_edge", 14)
    setup(c, [0, 5, 6], complete=False)

    # The load set of each sweep point is written from sld_first on, with its row 2 word of group 5 then offered
    # again and again as the old word, the new word at the predicted arm edge and a late word after it.
    for tone_offset, strobe_offset in ARM_OFFSETS:
        steer_set = c.model.load_set()
        c.stage_set(steer_set)
        words = c.set_words([5, 6])
        old_word, new_word, late_word = (sm.pack_coeffs(c.coeffs()) for _ in range(3))
        words[2] = (2, 5, old_word)
        c.load(words, last=False)

        symbols = c.symbols([ARM_TONES])
        before = copy.deepcopy(c.model)
        before.reg_write(sm.CONTROL, sm.CONTROL_APPLY)
        old_out = before.send_packet(copy.deepcopy(symbols))
        c.model.load(2, 5, new_word)
        c.model.reg_write(sm.CONTROL, sm.CONTROL_APPLY)
        new_out = c.model.send_packet(copy.deepcopy(symbols))
        for k, tone in enumerate(symbols[0]):
            if sm.tone_group(tone.tone) == 5 and old_out[k].data == new_out[k].data:
                raise SystemExit("%s: tone %d gives the same output with both words" % (c.name, tone.tone))

        pid = c.define(symbols, new_out, alternative=old_out)
        start = len(tables.words)
        for data in (old_word, new_word, late_word):
            tables.words.append(2 << 135 | 5 << 128 | data)
        c.command(OP_ARM_POINT, pid, tone_offset, strobe_offset, start)
        c.command(OP_WAIT_PACKET, pid)
    c.finish()


def case_two_applies(tables):
    c = Case(tables, "two_applies", 15)
    setup(c, range(0, 4))
    c.packet([tones(32, 43)])

    # The second apply is queued behind the first, and no tone comes between their arm edges.
    c.stage_set(0)
    c.apply(wait=False)
    c.stage_set(1)
    c.apply()
    c.packet([tones(44, 55)])

    # reload of set 0, written while set 1 is read
    c.apply(sm.CONTROL_APPLY | sm.CONTROL_DISCARD_LOAD)
    c.packet([tones(36, 47)], wait=False)
    c.load(c.set_words([2, 3]))
    c.command(OP_WAIT_PACKET, len(tables.packets) - 1)
    c.stage_set(0)
    c.apply()
    c.packet([tones(40, 55)])
    c.stage_set(1)
    c.apply()
    c.packet([tones(40, 47)])
    c.finish()


def case_core_reset(tables):
    c = Case(tables, "core_reset", 16)
    setup(c, range(0, 4))

    # The reset comes after the sixth output tone, inside group 2, and cuts the packet.
    pid = c.packet([tones(32, 63)], wait=False)
    c.command(OP_WAIT_OUT, pid, 6)
    c.command(OP_CORE_RESET, 6)
    c.model.core_reset()

    # Set 1 is the load set after the reset and is written again before a packet reads it mid-group.
    c.load(c.set_words([2, 3]))
    c.stage_set(1)
    c.apply()
    c.packet([tones(36, 55)])
    c.stage_set(0)
    c.apply()
    c.packet([tones(40, 47)])
    c.finish()


def case_stbc(tables):
    c = Case(tables, "stbc", 17)
    setup(c, [127, 0, 1, 2])

    # Output symbols run through groups 127, 0 and 1 and start again at 127.
    layout = [tones(2040, 2047 + 28)] * 4
    c.stage_set(0, sm.MODE_STBC | sm.MODE_TWO_STREAMS)
    c.apply()
    c.packet(layout)
    c.stage_set(1, sm.MODE_STBC)
    c.apply()
    c.packet([tones(24, 39)] * 2)

    # back to direct mode in the same group
    c.stage_set(1)
    c.apply()
    c.packet([tones(36, 40)])
    c.finish()


# OUTPUT
def word_list(values, bits, per_line=8):
    """Each value as 32-bit words, lowest first: Verilator 5.046 emits C++ that does not compile for an array of
    wide constants."""
    count = (bits + 31) // 32
    items = ["32'h%08x" % (value >> (32 * i) & 0xFFFFFFFF) for value in values for i in range(count)]
    lines = [", ".join(items[i:i + per_line]) for i in range(0, len(items), per_line)]
    return ",\n    ".join(lines)


def write(tables):
    commands = [", ".join(str(field) for field in command) for command in tables.commands]
    packets = [", ".join(str(field) for field in packet) for packet in tables.packets]
    text = ["// Generated by %s, do not edit." % COMMAND, ""]
    text.append("localparam int CASE_COUNT = %d;" % len(tables.cases))
    text.append("localparam int COMMAND_COUNT = %d;" % len(tables.commands))
    text.append("localparam int PACKET_COUNT = %d;" % len(tables.packets))
    text.append("localparam int TONE_COUNT = %d;" % len(tables.tones))
    text.append("localparam int EXPECT_COUNT = %d;" % len(tables.expects))
    text.append("localparam int WORD_COUNT = %d;" % len(tables.words))
    text.append("")
    text.append("string case_name [CASE_COUNT] = '{%s};" % ", ".join('"%s"' % name for name, _ in tables.cases))
    text.append("int case_first [CASE_COUNT] = '{%s};" % ", ".join(str(first) for _, first in tables.cases))
    text.append("")
    text.append("// op, a, b, c, d")
    text.append("int command_table [COMMAND_COUNT][5] = '{\n    %s};" % ",\n    ".join(
        "'{%s}" % command for command in commands))
    text.append("")
    text.append("// input first, input count, expected first, expected count, alternative first")
    text.append("int packet_table [PACKET_COUNT][5] = '{\n    %s};" % ",\n    ".join(
        "'{%s}" % packet for packet in packets))
    text.append("")
    text.append("// packet start, symbol end, symbol start, RU, tone, data, in four 32-bit words each")
    text.append("logic [31:0] tone_words [TONE_COUNT * 4] = '{\n    %s};" % word_list(tables.tones, 117))
    text.append("")
    text.append("logic [31:0] expect_words [EXPECT_COUNT * 4] = '{\n    %s};" % word_list(tables.expects, 117))
    text.append("")
    text.append("// first, last, row, group, data, in five 32-bit words each")
    text.append("logic [31:0] steer_words [WORD_COUNT * 5] = '{\n    %s};" % word_list(tables.words, 139))
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    tables = Tables()
    for build in (case_group_once, case_next_group, case_new_set, case_arm_edge, case_two_applies,
                  case_core_reset, case_stbc):
        build(tables)
    write(tables)
    print("%s: %d cases, %d commands, %d packets, %d input tones, %d expected tones, %d steering words" % (
        os.path.relpath(OUTPUT), len(tables.cases), len(tables.commands), len(tables.packets), len(tables.tones),
        len(tables.expects), len(tables.words)))


if __name__ == "__main__":
    main()
