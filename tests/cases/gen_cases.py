#!/usr/bin/env python3
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import apg_model as m

BLOCK = 64
BANNER = "// Made by tests/cases/gen_cases.py from the reference model. Do not edit."

# CASE FILE OPERATIONS
OP_WRITE = 0x01
OP_START = 0x02
OP_REPLAY = 0x03
OP_MBIST_RESULT = 0x04
OP_MBIST_CYCLES = 0x05
OP_END = 0xFF

# MEMORY BIST REGISTERS
MBIST_STATUS = 0x0041
MBIST_FAIL = 0x0042

# STREAM FLAGS
FLAG_INSTRUCTION_REF = 1
FLAG_DRAM = 2
FLAG_TRUNCATED = 4

ROW_IDENTITY = list(range(18))
COL_IDENTITY = list(range(18, 30))


def assemble(base, lines):
    """Microinstructions from dicts; 'label' names a line, 'to' a target label."""
    labels = {}
    for offset, line in enumerate(lines):
        if "label" in line:
            labels[line["label"]] = (base + offset) & 0xFF
    words = []
    for line in lines:
        fields = {k: v for k, v in line.items() if k not in ("label", "to")}
        if "to" in line:
            fields["target"] = labels[line["to"]]
        words.append(m.Instruction(**fields))
    return words


def instr(cmd, **fields):
    fields["cmd"] = cmd
    return fields


def random_words(seed, width):
    rng = random.Random(seed)
    return [rng.getrandbits(width) for _ in range(256)]


class Segment:
    def __init__(self, name, start, registers, flags, records, max_beats):
        self.name = name
        self.start = start
        self.registers = registers
        self.flags = flags
        self.records = records
        self.max_beats = max_beats


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.config = m.Config()
        self.config.pattern = random_words(seed * 3 + 1, 64)
        self.config.row_lut = random_words(seed * 3 + 2, 32)
        self.config.col_lut = random_words(seed * 3 + 3, 32)
        self.microcode = {}
        self.segments = []
        self.mbist = False

    def program(self, base, lines):
        for offset, instruction in enumerate(assemble(base, lines)):
            address = (base + offset) & 0xFF
            if address in self.microcode:
                raise ValueError(f"{self.name}: microcode {address:#x} used twice")
            self.microcode[address] = instruction.encode()

    def segment(self, name, start, registers, flags=0, records=400, max_beats=None):
        self.segments.append(Segment(name, start, registers, flags, records, max_beats))

    def build(self):
        config = self.config
        for address, word in self.microcode.items():
            config.microcode[address] = word
        defaults = m.Config().registers()
        state = dict(defaults)
        ops = []
        replays = []
        streams = []
        for index, seg in enumerate(self.segments):
            writes = []
            target = dict(state)
            target.update(seg.registers)
            ref_ctrl = target.pop(m.REF_CTRL)
            for address in sorted(target):
                if target[address] != state[address]:
                    writes.append((address, target[address]))
            if ref_ctrl != state[m.REF_CTRL]:
                if state[m.REF_CTRL] >> 31 and ref_ctrl >> 31:
                    writes.append((m.REF_CTRL, state[m.REF_CTRL] & 0xFFFF))
                writes.append((m.REF_CTRL, ref_ctrl))
            target[m.REF_CTRL] = ref_ctrl
            for address, data in writes:
                config.write(address, data)
            state = target
            replay = [(a, v) for a, v in sorted(state.items())
                      if v != defaults[a] and a != m.REF_CTRL]
            if state[m.REF_CTRL] != defaults[m.REF_CTRL]:
                replay.append((m.REF_CTRL, state[m.REF_CTRL]))
            replays.append(replay)
            ops.append([(OP_WRITE, index, a, d) for a, d in writes])
            streams.append(self.run_segment(seg, config))

        sram = [(a, d) for a, d in self._sram_writes()]
        ops[0] = [(OP_WRITE, 0, a, d) for a, d in sram] + ops[0]
        lines = []
        for index, seg in enumerate(self.segments):
            lines += ops[index]
            lines.append((OP_START, index, m.START, seg.start))
        for index, replay in enumerate(replays):
            lines += [(OP_REPLAY, index, a, d) for a, d in replay]
        if self.mbist:
            lines += mbist_lines()
        lines.append((OP_END, 0, 0, 0))
        return lines, streams

    def _sram_writes(self):
        config = self.config
        writes = []
        for address in sorted(self.microcode):
            word = self.microcode[address]
            for part in range(4):
                writes.append((m.MICROCODE + address * 4 + part,
                               (word >> (32 * part)) & 0xFFFFFFFF))
        for address in sorted(config.touched["pattern"]):
            word = config.pattern[address]
            writes.append((m.PATTERN_SRAM + address * 2, word & 0xFFFFFFFF))
            writes.append((m.PATTERN_SRAM + address * 2 + 1, word >> 32))
        for address in sorted(config.touched["row_lut"]):
            writes.append((m.ROW_LUT + address, config.row_lut[address]))
        for address in sorted(config.touched["col_lut"]):
            writes.append((m.COL_LUT + address, config.col_lut[address]))
        return writes

    def run_segment(self, seg, config):
        beats, pattern = m.run(config, seg.start, seg.max_beats)
        truncated = not pattern.done
        if truncated and not seg.flags & FLAG_TRUNCATED:
            raise RuntimeError(f"{self.name}/{seg.name}: pattern did not end")
        entries = m.compares(config, beats)
        latency = config.latency
        if not truncated:
            self_check(config, beats, entries, random.Random(len(beats)))
        if any(b.cmd == m.REF and not b.inserted for b in beats):
            if config.ref_ctrl >> 31:
                raise RuntimeError(f"{self.name}/{seg.name}: REF instructions with refresh on")
            seg.flags |= FLAG_INSTRUCTION_REF
        status = (int(pattern.stack_overflow) << 8) | (int(pattern.stack_underflow) << 9)
        return {
            "segment": seg, "beats": beats, "entries": entries,
            "latency": latency, "status": status, "truncated": truncated,
        }


def self_check(config, beats, entries, rng):
    """The per-beat compare list must hold wherever refreshes fall."""
    slots = {}
    for _ in range(max(1, len(beats) // 40)):
        index = rng.randrange(len(beats))
        slots[index] = slots.get(index, 0) + rng.randint(1, 3)
    full = m.stream(config, beats, slots)
    positions = []
    for index in range(len(beats)):
        positions += [None] * slots.get(index, 0)
        positions.append(index)
    latency = config.latency
    for position, shown in enumerate(full):
        source = positions[position - latency] if position >= latency else None
        want = entries[source] if source is not None else (0, 0, 0)
        if tuple(shown[4:]) != tuple(want):
            raise RuntimeError(f"model disagrees with itself at beat {position}")


def mbist_lines():
    """The words a run on good memories leaves, with compare_test clear and set."""
    lines = []
    cycles = None
    for compare_test in (0, 1):
        result = m.mbist_run(compare_test=bool(compare_test))
        if cycles is not None and result["cycles"] != cycles:
            raise RuntimeError("the compare test changes the length of a run")
        cycles = result["cycles"]
        lines.append((OP_MBIST_RESULT, compare_test, MBIST_STATUS, result["status"]))
        lines.append((OP_MBIST_RESULT, compare_test, MBIST_FAIL, result["fail"]))
    lines.append((OP_MBIST_CYCLES, 0, 0, cycles))
    return lines


def hex_line(value, digits):
    return f"{value:0{digits}x}"


def write_case(case):
    lines, streams = case.build()
    path = os.path.join(HERE, f"{case.name}.cfg.hex")
    with open(path, "w") as f:
        f.write(BANNER + "\n")
        for op, arg, address, data in lines:
            f.write(hex_line((op << 56) | (arg << 48) | (address << 32) | data, 16) + "\n")
    sizes = [os.path.getsize(path)]
    for index, info in enumerate(streams):
        sizes += write_stream(case, index, info)
    return lines, streams, sum(sizes)


def write_stream(case, index, info):
    seg = info["segment"]
    beats = info["beats"]
    entries = info["entries"]
    latency = info["latency"]
    count = len(beats)
    compared = count - latency
    records = min(seg.records, count)
    flags = seg.flags | (FLAG_TRUNCATED if info["truncated"] else 0)
    blocks = (count + BLOCK - 1) // BLOCK
    header = ((count << 144) | (records << 112) | (latency << 104) | (flags << 96)
              | (blocks << 64) | (info["status"] << 48) | (seg.start << 32))
    path = os.path.join(HERE, f"{case.name}.s{index}.hex")
    with open(path, "w") as f:
        f.write(BANNER + "\n")
        f.write(hex_line(header, 44) + "\n")
        for j in range(records):
            beat = beats[j]
            cmp, mask, expect = entries[j] if j < compared else (0, 0, 0)
            row, col, wdata = (0, 0, 0) if beat.inserted else (beat.row, beat.col, beat.wdata)
            value = ((beat.cmd << 172) | (row << 152) | (col << 140) | (wdata << 76)
                     | (int(beat.inserted) << 75) | (cmp << 72) | (mask << 64) | expect)
            f.write(hex_line(value, 44) + "\n")
    sig_path = os.path.join(HERE, f"{case.name}.s{index}.sig.hex")
    with open(sig_path, "w") as f:
        f.write(BANNER + "\n")
        for block in range(blocks):
            beat_hash = m.FNV_BASIS
            compare_hash = m.FNV_BASIS
            for j in range(block * BLOCK, min(count, (block + 1) * BLOCK)):
                beat_hash = m.fnv_words(beat_hash, m.beat_words(beats[j]))
                if j < compared:
                    compare_hash = m.fnv_words(compare_hash, m.compare_words(entries[j]))
            f.write(hex_line((beat_hash << 64) | compare_hash, 32) + "\n")
    return [os.path.getsize(path), os.path.getsize(sig_path)]


# PROGRAMS

def workload_case():
    case = Case("workload", 1)
    case.program(0x00, [
        instr(m.ACT, label="top", xop=m.LOAD_BASE, yop=m.LOAD_BASE, reseed=1),
        instr(m.WR, label="outer", bg=m.PRBS, xop=m.ADD_STEP),
        instr(m.WR, bg=m.ADDR, dinv=1, yop=m.ADD_STEP),
        instr(m.RD, bg=m.PRBS, cmp=1, mask=0xFF),
        instr(m.RD, bg=m.CHECKER, cmp=1, mask=0x3C, xop=m.INC),
        instr(m.WR, bg=m.FIX0),
        instr(m.RD, bg=m.FIX1, cmp=1, mask=0xFF, dinv=1, op=m.LOOP, loop=0, to="outer"),
        instr(m.PRE, op=m.CALL, to="sub"),
        instr(m.RD, bg=m.PATTERN, cmp=1, mask=0xFF, op=m.LOOP, loop=1, to="outer"),
        instr(m.PREA, op=m.END),
        instr(m.WR, label="sub", bg=m.PATTERN, yop=m.INC),
        instr(m.RD, bg=m.PATTERN, cmp=1, mask=0xF0, reseed=1, xop=m.INVERT),
        instr(m.MRS, bg=m.ZERO, op=m.RET),
    ])
    registers = {
        m.LATENCY: 24, m.SEED: 0x2A5F3C91,
        m.FIX0_LO: 0x89ABCDEF, m.FIX0_HI: 0x01234567,
        m.FIX1_LO: 0xB4A59687, m.FIX1_HI: 0xF0E1D2C3,
        m.XBASE: 0x3FFF0, m.XSTEP: 5, m.YBASE: 0x8A3, m.YSTEP: 0x100,
        m.LOOP_RELOAD + 0: 199, m.LOOP_RELOAD + 1: 7,
        m.SCR_CTRL: 3, m.REF_CTRL: (1 << 31) | 200,
    }
    row = [0, 1, 2, 3, 30, 30, 31, 31, 4, 5, 6, 7, 8, 9, 18, 19, 20, 21]
    col = [10, 11, 12, 13, 30, 31, 30, 31, 22, 23, 24, 25]
    registers.update(scramble(row, col))
    case.segment("workload", 0x00, registers, records=320)
    return case


def stop_case():
    case = Case("stop_restart", 2)
    case.program(0x00, [
        instr(m.ACT, xop=m.LOAD_BASE, yop=m.LOAD_BASE),
        instr(m.WR, label="outer", bg=m.PRBS, xop=m.ADD_STEP),
        instr(m.RD, bg=m.PRBS, cmp=1, mask=0xFF, dinv=1),
        instr(m.WR, bg=m.CHECKER, yop=m.ADD_STEP, xop=m.DEC),
        instr(m.RD, bg=m.ADDR, cmp=1, mask=0x5A),
        instr(m.RD, bg=m.PRBS, op=m.LOOP, loop=0, to="outer"),
        instr(m.ACT, op=m.CALL, to="sub"),
        instr(m.WR, bg=m.FIX1, dinv=1, op=m.LOOP, loop=1, to="outer"),
        instr(m.PRE, op=m.END),
        instr(m.RD, label="sub", bg=m.PATTERN, cmp=1, mask=0xFF, reseed=1, yop=m.INC),
        instr(m.WR, bg=m.PATTERN, xop=m.LOAD_IMM, ximm=0x15555),
        instr(m.NOP, bg=m.FIX0, op=m.RET),
    ])
    registers = {
        m.LATENCY: 40, m.SEED: 0x0BADCAFE & m.MASK31,
        m.FIX0_LO: 0xFFFF0000, m.FIX0_HI: 0x0000FFFF,
        m.FIX1_LO: 0x33CC33CC, m.FIX1_HI: 0x5AA5A55A,
        m.XBASE: 0x01234, m.XSTEP: 0x101, m.YBASE: 0x0C4, m.YSTEP: 0x100,
        m.LOOP_RELOAD + 0: 249, m.LOOP_RELOAD + 1: 39,
        m.SCR_CTRL: 1, m.REF_CTRL: (1 << 31) | 100,
    }
    row = [0, 2, 4, 6, 30, 31, 30, 31, 1, 3, 5, 7, 8, 9, 10, 11, 18, 19]
    col = [12, 13, 14, 15, 16, 17, 20, 21, 22, 23, 24, 25]
    registers.update(scramble(row, col))
    case.segment("stop_restart", 0x00, registers, records=256)
    return case


def link_case():
    case = Case("link", 3)
    case.program(0x00, [
        instr(m.ACT, xop=m.LOAD_BASE, yop=m.LOAD_BASE),
        instr(m.WR, label="mix", bg=m.ADDR, xop=m.ADD_STEP, yop=m.SUB_STEP),
        instr(m.RD, bg=m.ADDR, cmp=1, mask=0xFF, xop=m.SUB_STEP, yop=m.ADD_STEP),
        instr(m.WR, bg=m.PRBS, xop=m.INC, yop=m.DEC),
        instr(m.RD, bg=m.PRBS, cmp=1, mask=0x81, xop=m.DEC, yop=m.INC),
        instr(m.WR, bg=m.CHECKER, xop=m.INVERT, yop=m.INVERT, dinv=1),
        instr(m.RD, bg=m.CHECKER, cmp=1, mask=0xFF, xop=m.INVERT, yop=m.INVERT),
        instr(9, bg=7, cmp=1, mask=0x42, xop=m.ADD_STEP),
        instr(m.WR, bg=m.FIX0, xop=m.LOAD_IMM, ximm=0x2AAAA, yop=m.LOAD_IMM, yimm=0x5A5),
        instr(m.RD, bg=m.FIX0, cmp=1, mask=0xFF, xop=m.ADD_STEP),
        instr(m.WR, bg=m.PATTERN, yop=m.LOAD_BASE, reseed=1),
        instr(m.RD, bg=m.PATTERN, cmp=1, mask=0xFF, xop=m.INC, op=m.LOOP, loop=0, to="mix"),
        instr(m.PRE, op=m.END),
    ])
    # write, read-write and read passes over 64 words with PRBS data
    case.program(0x20, [
        instr(m.ACT, xop=m.LOAD_BASE, yop=m.LOAD_BASE),
        instr(m.WR, bg=m.PRBS, reseed=1),
        instr(m.WR, label="fill", bg=m.PRBS, xop=m.INC, op=m.LOOP, loop=1, to="fill"),
        instr(m.RD, bg=m.PRBS, cmp=1, mask=0xFF, reseed=1, xop=m.LOAD_BASE),
        instr(m.WR, bg=m.PRBS, dinv=1),
        instr(m.RD, label="update", bg=m.PRBS, cmp=1, mask=0xFF, xop=m.INC),
        instr(m.WR, bg=m.PRBS, dinv=1, op=m.LOOP, loop=2, to="update"),
        instr(m.RD, bg=m.PRBS, cmp=1, mask=0xFF, dinv=1, reseed=1, xop=m.LOAD_BASE),
        instr(m.RD, label="check", bg=m.PRBS, cmp=1, mask=0xE7, dinv=1, xop=m.INC,
          op=m.LOOP, loop=3, to="check"),
        instr(m.PRE, op=m.END),
    ])
    # back to back patterns: dense compares, then a short pattern with a long latency
    case.program(0x40, [
        instr(m.ACT, xop=m.LOAD_BASE, yop=m.LOAD_BASE, reseed=1),
        instr(m.WR, label="dense", bg=m.PRBS, cmp=1, mask=0xFF, xop=m.INC),
        instr(m.RD, bg=m.ADDR, cmp=1, mask=0xFF, yop=m.INC, op=m.LOOP, loop=4, to="dense"),
        instr(m.RD, bg=m.ADDR, cmp=1, mask=0x0F, op=m.END),
    ])
    case.program(0x50, [
        instr(m.ACT, xop=m.LOAD_IMM, ximm=0x3FFFE),
        instr(m.RD, label="short", bg=m.CHECKER, cmp=1, mask=0xFF, xop=m.INC, yop=m.INC,
          op=m.LOOP, loop=5, to="short"),
        instr(m.WR, bg=m.PRBS, cmp=1, mask=0x3C, op=m.END),
    ])
    mix = {
        m.LATENCY: 12, m.SEED: 0x13579BDF & m.MASK31,
        m.FIX0_LO: 0x0F0F0F0F, m.FIX0_HI: 0xC3C3C3C3,
        m.XBASE: 0x3FFF8, m.XSTEP: 0x1003, m.YBASE: 0x07F, m.YSTEP: 0x011,
        m.LOOP_RELOAD + 0: 199, m.LOOP_RELOAD + 1: 62, m.LOOP_RELOAD + 2: 62,
        m.LOOP_RELOAD + 3: 62, m.LOOP_RELOAD + 4: 149, m.LOOP_RELOAD + 5: 149,
        m.SCR_CTRL: 3, m.REF_CTRL: (1 << 31) | 50,
    }
    row = [0, 1, 2, 3, 30, 30, 30, 30, 4, 5, 6, 7, 8, 9, 10, 11, 18, 19]
    col = [4, 5, 6, 7, 31, 31, 31, 31, 20, 21, 22, 23]
    mix.update(scramble(row, col))
    case.segment("mix_random", 0x00, mix, records=320)
    case.segment("mix_drops", 0x00, {}, records=64)
    case.segment("mix_after_valid", 0x00, {}, records=64)
    march = {m.LATENCY: 10, m.SCR_CTRL: 0, m.XBASE: 0x00100, m.YBASE: 0x021,
             m.REF_CTRL: (1 << 31) | 20}
    march.update(scramble(ROW_IDENTITY, COL_IDENTITY))
    case.segment("march", 0x20, march, flags=FLAG_DRAM)
    case.segment("b2b_dense_8", 0x40, {m.LATENCY: 8})
    case.segment("b2b_short_200", 0x50, {m.LATENCY: 200})
    case.segment("b2b_dense_8_again", 0x40, {m.LATENCY: 8})
    return case


def ring_case():
    case = Case("ring", 4)
    case.program(0x00, [
        instr(m.ACT, xop=m.LOAD_BASE, yop=m.LOAD_BASE),
        instr(m.WR, label="run", bg=m.PATTERN, yop=m.LOAD_IMM, yimm=0x0F3, xop=m.ADD_STEP),
        instr(m.RD, bg=m.PATTERN, cmp=1, mask=0xFF, yop=m.ADD_STEP, op=m.LOOP, loop=0, to="run"),
        instr(m.PRE, op=m.END),
    ])
    case.program(0x10, [
        instr(m.ACT, xop=m.LOAD_BASE, yop=m.LOAD_BASE),
        instr(m.WR, label="short", bg=m.PATTERN, yop=m.INC, xop=m.INC),
        instr(m.RD, bg=m.PATTERN, cmp=1, mask=0xFF, op=m.LOOP, loop=1, to="short"),
        instr(m.PRE, op=m.END),
    ])
    registers = {
        m.LATENCY: 16, m.YBASE: 0x0F0, m.YSTEP: 0x101, m.XSTEP: 0x41,
        m.LOOP_RELOAD + 0: 2999, m.LOOP_RELOAD + 1: 15, m.SCR_CTRL: 3,
        m.REF_CTRL: (1 << 31) | 60,
    }
    row = [0, 1, 2, 3, 30, 30, 30, 30, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13]
    col = [14, 15, 16, 17, 31, 31, 31, 31, 18, 19, 20, 21]
    registers.update(scramble(row, col))
    case.segment("running", 0x00, registers, records=256)
    case.segment("after_stop", 0x10, {}, records=320)
    return case


def resets_case():
    case = Case("resets", 5)
    case.program(0x00, [
        instr(m.ACT, xop=m.LOAD_BASE, yop=m.LOAD_BASE, reseed=1),
        instr(m.WR, label="run", bg=m.PRBS, xop=m.ADD_STEP),
        instr(m.RD, bg=m.ADDR, cmp=1, mask=0xFF, yop=m.INC, op=m.LOOP, loop=0, to="run"),
        instr(m.PRE, op=m.END),
    ])
    case.program(0x10, [
        instr(m.ACT, xop=m.LOAD_BASE, yop=m.LOAD_BASE),
        instr(m.WR, label="short", bg=m.CHECKER, xop=m.INC),
        instr(m.RD, bg=m.CHECKER, cmp=1, mask=0xFF, yop=m.INC, op=m.LOOP, loop=1, to="short"),
        instr(m.PRE, op=m.END),
    ])
    registers = {
        m.LATENCY: 20, m.XBASE: 0x00777, m.XSTEP: 0x00033,
        m.LOOP_RELOAD + 0: 0xFFFFFF, m.LOOP_RELOAD + 1: 199,
        m.REF_CTRL: (1 << 31) | 40,
    }
    case.segment("long", 0x00, registers, flags=FLAG_TRUNCATED, records=320, max_beats=12000)
    case.segment("short", 0x10, {}, records=320)
    return case


def limits_case():
    case = Case("limits", 6)
    # loop counts, loop indices past LOOP_COUNT, reserved operations and commands
    case.program(0x08, [
        instr(m.ACT, xop=m.LOAD_BASE, yop=m.LOAD_BASE),
        instr(m.WR, label="a", bg=m.ADDR, xop=m.INC, op=m.LOOP, loop=0, to="a"),
        instr(m.WR, label="b", bg=m.ADDR, xop=m.INC, op=m.LOOP, loop=1, to="b"),
        instr(m.WR, label="c", bg=m.ADDR, xop=m.INC, op=m.LOOP, loop=2, to="c"),
        instr(m.RD, label="d", bg=m.ADDR, cmp=1, mask=0xFF, xop=m.INC, op=m.LOOP, loop=3, to="d"),
        instr(m.WR, label="e", bg=m.CHECKER, yop=m.INC, op=m.LOOP, loop=4, to="e"),
        instr(m.REF, op=m.LOOP, loop=12, to="a"),
        instr(9, op=m.LOOP, loop=15, to="a"),
        instr(12, op=6, to="a"),
        instr(15, op=15, to="a"),
        instr(m.NOP, op=m.JUMP, to="f"),
        instr(m.WR, bg=m.FIX0),
        instr(m.WR, label="f", bg=m.ADDR, xop=m.DEC, op=m.LOOP, loop=0, to="f"),
        instr(m.WR, label="g", bg=m.ADDR, xop=m.DEC, op=m.LOOP, loop=1, to="g"),
        instr(m.MRS, op=m.END),
    ])
    # twelve nested loops, every second one of two passes, so the run stays short
    heads = [instr(m.NOP, label=f"h{k}", xop=m.INC if k % 2 else m.HOLD,
               yop=m.INC if k % 2 == 0 else m.HOLD) for k in range(11, -1, -1)]
    heads[0]["cmd"] = m.ACT
    tails = [instr(m.PRE, op=m.LOOP, loop=k, to=f"h{k}") for k in range(12)]
    case.program(0x20, heads + [instr(m.WR, bg=m.ADDR, cmp=1, mask=0xFF, xop=m.ADD_STEP)]
                 + tails + [instr(m.PREA, op=m.END)])
    # five calls deep, then returns until the stack runs dry
    case.program(0x40, [
        instr(m.ACT, op=m.CALL, to="c1"),
        instr(m.RD, bg=m.FIX0, op=m.END),
        instr(m.WR, label="c1", bg=m.FIX1, xop=m.INC, op=m.CALL, to="c2"),
        instr(m.WR, bg=m.FIX1, xop=m.INC, op=m.RET),
        instr(m.WR, label="c2", bg=m.ADDR, xop=m.INC, op=m.CALL, to="c3"),
        instr(m.RD, bg=m.ADDR, cmp=1, mask=0xFF, op=m.RET),
        instr(m.WR, label="c3", bg=m.CHECKER, yop=m.INC, op=m.CALL, to="c4"),
        instr(m.RD, bg=m.CHECKER, cmp=1, mask=0xFF, op=m.RET),
        instr(m.WR, label="c4", bg=m.PRBS, op=m.CALL, to="c5"),
        instr(m.RD, bg=m.PRBS, cmp=1, mask=0xFF, op=m.RET),
        instr(m.MRS, label="c5", xop=m.INVERT, op=m.RET),
    ])
    # straight across the top of the microcode address space
    case.program(0xFC, [
        instr(m.ACT, xop=m.LOAD_BASE),
        instr(m.WR, bg=m.ADDR, xop=m.INC),
        instr(m.WR, bg=m.ADDR, xop=m.INC),
        instr(m.RD, bg=m.ADDR, cmp=1, mask=0xFF, op=m.CALL, target=0x60),
        instr(m.WR, bg=m.CHECKER, xop=m.INC),
        instr(m.RD, bg=m.CHECKER, cmp=1, mask=0xFF),
        instr(m.PRE, op=m.END),
    ])
    case.program(0x60, [instr(m.MRS, bg=m.FIX1, op=m.RET)])
    # log wrap with dense compares
    case.program(0x68, [
        instr(m.ACT, xop=m.LOAD_BASE, yop=m.LOAD_BASE, reseed=1),
        instr(m.WR, label="w", bg=m.PRBS, cmp=1, mask=0xFF, xop=m.ADD_STEP),
        instr(m.RD, bg=m.ADDR, cmp=1, mask=0xFF, yop=m.INC),
        instr(m.RD, bg=m.PRBS, cmp=1, mask=0x7E, reseed=1, op=m.LOOP, loop=5, to="w"),
        instr(m.PRE, op=m.END),
    ])
    # a loop of 2^24 passes, cut by a reset
    case.program(0x70, [
        instr(m.ACT, xop=m.LOAD_BASE),
        instr(m.WR, label="long", bg=m.ADDR, xop=m.INC, op=m.LOOP, loop=6, to="long"),
        instr(m.PRE, op=m.END),
    ])
    # a START must reload a counter that the last pattern left at zero
    case.program(0x78, [
        instr(m.ACT, op=m.LOOP, loop=7, to="t7"),
        instr(m.RD, bg=m.FIX0, op=m.END),
        instr(m.WR, label="t7", bg=m.FIX1, op=m.END),
    ])
    # every counter in a loop of its own, one after the other
    lines = [instr(m.ACT, xop=m.LOAD_BASE, yop=m.LOAD_BASE)]
    for k in range(12):
        if k % 3 == 2:
            lines.append(instr(m.RD, label=f"l{k}", bg=m.ADDR, cmp=1, mask=0xFF, yop=m.INC,
                               op=m.LOOP, loop=k, to=f"l{k}"))
        else:
            lines.append(instr(m.WR, label=f"l{k}", bg=m.ADDR, xop=m.INC if k % 2 else m.DEC,
                               op=m.LOOP, loop=k, to=f"l{k}"))
    lines.append(instr(m.PREA, op=m.END))
    case.program(0x80, lines)
    base = {m.FIX0_LO: 0xDEADBEEF, m.FIX0_HI: 0x00C0FFEE, m.FIX1_HI: 0x80000001,
            m.XSTEP: 7, m.SEED: 0x5EED}
    loops = dict(base)
    loops.update({m.LATENCY: 8, m.LOOP_RELOAD + 0: 0, m.LOOP_RELOAD + 1: 1,
                  m.LOOP_RELOAD + 2: 2, m.LOOP_RELOAD + 3: 300, m.LOOP_RELOAD + 4: 4100})
    case.segment("loop_counts", 0x08, loops, records=320)
    nested = {m.LOOP_RELOAD + k: 1 - k % 2 for k in range(12)}
    case.segment("nested_12", 0x20, nested, records=320)
    case.segment("stack", 0x40, {})
    case.segment("address_wrap", 0xFC, {m.XBASE: 0x3FFFD})
    case.segment("log_wrap_200", 0x68, {m.LATENCY: 200, m.LOOP_RELOAD + 5: 299,
                                        m.XSTEP: 0x2345}, records=320)
    case.segment("long_loop", 0x70, {m.LATENCY: 8, m.LOOP_RELOAD + 6: 0xFFFFFF},
                 flags=FLAG_TRUNCATED, records=64, max_beats=70000)
    case.segment("fail_held", 0x68, {m.LATENCY: 40, m.LOOP_RELOAD + 5: 999}, records=256)
    case.segment("reload_first", 0x78, {m.LOOP_RELOAD + 7: 1})
    case.segment("reload_again", 0x78, {})
    narrow = [0x41, 0x7E, 0x55, 0x6A, 0x4B, 0x73, 0x5C, 0x67, 0x79, 0x4D, 0x5F, 0x6D]
    case.segment("every_counter", 0x80,
                 {m.LATENCY: 8, **{m.LOOP_RELOAD + k: n for k, n in enumerate(narrow)}})
    wide = [0x2A5, 0x15A, 0x3C3, 0x1E7, 0x30F, 0x258, 0x1B1, 0x3FF, 0x2D2, 0x10B, 0x36C, 0x2F0]
    case.segment("every_counter_wide", 0x80,
                 {m.LATENCY: 11, **{m.LOOP_RELOAD + k: n for k, n in enumerate(wide)}})
    return case


# A pattern after a BIST run reads every kind of SRAM word that the run overwrote:
# microcode, both pattern SRAMs, both lookups and the log.
def mbist_case():
    case = Case("mbist", 7)
    case.program(0x30, [
        instr(m.ACT, xop=m.LOAD_BASE, yop=m.LOAD_BASE, reseed=1),
        instr(m.WR, label="outer", bg=m.PATTERN, xop=m.INC),
        instr(m.WR, bg=m.PRBS, dinv=1, yop=m.INC),
        instr(m.RD, bg=m.PATTERN, cmp=1, mask=0xFF),
        instr(m.RD, bg=m.PRBS, cmp=1, mask=0xA5, dinv=1),
        instr(m.RD, bg=m.CHECKER, cmp=1, mask=0xFF, op=m.LOOP, loop=0, to="outer"),
        instr(m.PRE, op=m.CALL, to="sub"),
        instr(m.RD, bg=m.ADDR, cmp=1, mask=0x3C, xop=m.LOAD_BASE, yop=m.LOAD_BASE,
              op=m.LOOP, loop=1, to="outer"),
        instr(m.PREA, op=m.END),
        instr(m.WR, label="sub", bg=m.FIX0, xop=m.LOAD_IMM, ximm=0x2A5C3),
        instr(m.RD, bg=m.FIX1, cmp=1, mask=0xFF, dinv=1, reseed=1, op=m.RET),
    ])
    registers = {
        m.LATENCY: 16, m.SEED: 0x1D2C3B4A,
        m.FIX0_LO: 0x76543210, m.FIX0_HI: 0xFEDCBA98,
        m.FIX1_LO: 0x0F1E2D3C, m.FIX1_HI: 0x4B5A6978,
        m.XBASE: 0x10F70, m.YBASE: 0x2E8,
        m.LOOP_RELOAD + 0: 15, m.LOOP_RELOAD + 1: 3, m.SCR_CTRL: 3,
    }
    case.segment("after_run", 0x30, registers, records=500)
    case.mbist = True
    return case


# Compares run to the end of the pattern, so every drain beat shows one, and the
# expected words come from the SRAMs that a BIST run would overwrite.
def mbist_rules_case():
    case = Case("mbist_rules", 8)
    case.program(0x80, [
        instr(m.ACT, xop=m.LOAD_BASE, yop=m.LOAD_BASE, reseed=1),
        instr(m.WR, label="fill", bg=m.PATTERN, xop=m.INC, yop=m.INC, op=m.LOOP, loop=0,
              to="fill"),
        instr(m.WR, bg=m.PRBS, xop=m.LOAD_BASE, yop=m.LOAD_BASE),
        instr(m.RD, label="check", bg=m.PATTERN, cmp=1, mask=0xFF, xop=m.INC, yop=m.INC,
              op=m.LOOP, loop=1, to="check"),
        instr(m.RD, bg=m.PRBS, cmp=1, mask=0x7E, xop=m.LOAD_BASE),
        instr(m.RD, label="tail", bg=m.PATTERN, cmp=1, mask=0xDB, dinv=1, yop=m.DEC,
              op=m.LOOP, loop=2, to="tail"),
        instr(m.RD, bg=m.ADDR, cmp=1, mask=0xFF, op=m.END),
    ])
    registers = {
        m.LATENCY: 24, m.SEED: 0x3C5A7E19,
        m.FIX0_LO: 0xA1B2C3D4, m.FIX0_HI: 0x0BADF00D,
        m.FIX1_LO: 0x13572468, m.FIX1_HI: 0x9ABCDEF0,
        m.XBASE: 0x20A41, m.XSTEP: 0x00123, m.YBASE: 0x3C7, m.YSTEP: 0x015,
        m.LOOP_RELOAD + 0: 11, m.LOOP_RELOAD + 1: 11, m.LOOP_RELOAD + 2: 14,
        m.LOOP_RELOAD + 3: 0xABCDE, m.SCR_CTRL: 3,
    }
    row = [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 30, 31]
    col = [18, 19, 20, 21, 22, 23, 24, 25, 16, 17, 26, 27]
    registers.update(scramble(row, col))
    case.segment("drain", 0x80, registers, records=500)
    case.mbist = True
    return case


def scramble(row, col):
    registers = {}
    for i, sel in enumerate(row + col):
        registers[m.SCR_SEL + i] = sel
    return registers


CASES = [workload_case, stop_case, link_case, ring_case, resets_case, limits_case, mbist_case,
         mbist_rules_case]


def main():
    total = 0
    for make in CASES:
        case = make()
        lines, streams, size = write_case(case)
        total += size
        for index, info in enumerate(streams):
            seg = info["segment"]
            print(f"{case.name}.s{index} {seg.name}: {len(info['beats'])} beats, "
                  f"latency {info['latency']}"
                  + (", cut" if info["truncated"] else ""))
        writes = sum(1 for op, *_ in lines if op == OP_WRITE)
        print(f"{case.name}: {writes} writes, {size} bytes")
    print(f"total {total} bytes")


if __name__ == "__main__":
    main()
