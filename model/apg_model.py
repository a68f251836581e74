MASK64 = (1 << 64) - 1
MASK31 = (1 << 31) - 1

# BEAT COMMANDS
NOP, ACT, WR, RD, PRE, REF, PREA, MRS = range(8)

# SEQUENCING OPERATIONS
NEXT, JUMP, LOOP, CALL, RET, END = range(6)

# ADDRESS OPERATIONS
HOLD, ADD_STEP, SUB_STEP, LOAD_BASE, LOAD_IMM, INC, DEC, INVERT = range(8)

# BACKGROUNDS
ZERO, FIX0, FIX1, ADDR, CHECKER, PRBS, PATTERN = range(7)

# CLK_PG REGISTER ADDRESSES
START = 0x0001
LATENCY = 0x0002
REF_CTRL = 0x0003
SCR_CTRL = 0x0004
SEED = 0x0005
FIX0_LO, FIX0_HI, FIX1_LO, FIX1_HI = 0x0008, 0x0009, 0x000A, 0x000B
XBASE, XSTEP, YBASE, YSTEP = 0x000C, 0x000D, 0x000E, 0x000F
LOOP_RELOAD = 0x0010
SCR_SEL = 0x0020
MICROCODE = 0x1000
PATTERN_SRAM = 0x1400
ROW_LUT = 0x1600
COL_LUT = 0x1700

LOG_DEPTH = 256
STACK_DEPTH = 4

# MAILBOX RESULTS
OK, NOT_READY, REFUSED, BAD = range(4)

# STATUS BITS
STATUS_HALTED_ON_FAIL = 1 << 10
STATUS_HALTED_ON_RING = 1 << 11

# GATE STATES
OPEN, CLOSING, CLOSED = range(3)


class UnloadedWord(Exception):
    pass


def replicate(bit):
    return MASK64 if bit else 0


def prbs_word(state):
    word = 0
    for i in range(64):
        b = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | b) & MASK31
        word |= b << i
    return word, state


def address_background(x, y):
    half = (x << 14) | (y << 2)
    return (half << 32) | half


class Instruction:
    # name: (lsb, width)
    FIELDS = {
        "cmd": (0, 4), "cmp": (4, 1), "mask": (5, 8), "bg": (13, 3),
        "dinv": (16, 1), "reseed": (17, 1), "xop": (18, 3), "op": (22, 4),
        "target": (26, 8), "loop": (34, 4), "yop": (42, 3),
        "ximm": (64, 18), "yimm": (106, 12),
    }

    def __init__(self, **fields):
        for name in self.FIELDS:
            setattr(self, name, 0)
        for name, value in fields.items():
            if name not in self.FIELDS:
                raise KeyError(name)
            lsb, width = self.FIELDS[name]
            if value < 0 or value >= (1 << width):
                raise ValueError(f"{name}={value} does not fit {width} bits")
            setattr(self, name, value)

    def encode(self):
        word = 0
        for name, (lsb, width) in self.FIELDS.items():
            word |= getattr(self, name) << lsb
        return word

    @classmethod
    def decode(cls, word):
        fields = {}
        for name, (lsb, width) in cls.FIELDS.items():
            fields[name] = (word >> lsb) & ((1 << width) - 1)
        return cls(**fields)


class Config:
    """Register file and SRAM images as the ring leaves them."""

    def __init__(self, loop_count=12):
        self.loop_count = loop_count
        self.latency = 8
        self.ref_ctrl = 0
        self.scr_ctrl = 0
        self.seed = 0x7FFFFFFF
        self.fix0 = 0
        self.fix1 = 0
        self.xbase = 0
        self.xstep = 1
        self.ybase = 0
        self.ystep = 1
        self.loop_reload = [0] * loop_count
        self.scr_sel = list(range(30))
        self.microcode = [None] * 256
        self.pattern = [None] * 256
        self.row_lut = [None] * 256
        self.col_lut = [None] * 256
        self.touched = {"pattern": set(), "row_lut": set(), "col_lut": set()}

    def read(self, memory, address):
        word = getattr(self, memory)[address]
        if word is None:
            raise UnloadedWord(f"{memory} {address:#x}")
        self.touched[memory].add(address)
        return word

    def write(self, address, data):
        """Apply a ring write of the clk_pg space, as a register file would."""
        data &= 0xFFFFFFFF
        if address == LATENCY:
            self.latency = data & 0xFF
        elif address == REF_CTRL:
            self.ref_ctrl = data & 0x8000FFFF
        elif address == SCR_CTRL:
            self.scr_ctrl = data & 3
        elif address == SEED:
            self.seed = data & MASK31
        elif address == FIX0_LO:
            self.fix0 = (self.fix0 & ~0xFFFFFFFF) | data
        elif address == FIX0_HI:
            self.fix0 = (self.fix0 & 0xFFFFFFFF) | (data << 32)
        elif address == FIX1_LO:
            self.fix1 = (self.fix1 & ~0xFFFFFFFF) | data
        elif address == FIX1_HI:
            self.fix1 = (self.fix1 & 0xFFFFFFFF) | (data << 32)
        elif address == XBASE:
            self.xbase = data & 0x3FFFF
        elif address == XSTEP:
            self.xstep = data & 0x3FFFF
        elif address == YBASE:
            self.ybase = data & 0xFFF
        elif address == YSTEP:
            self.ystep = data & 0xFFF
        elif LOOP_RELOAD <= address < LOOP_RELOAD + self.loop_count:
            self.loop_reload[address - LOOP_RELOAD] = data & 0xFFFFFF
        elif SCR_SEL <= address < SCR_SEL + 30:
            self.scr_sel[address - SCR_SEL] = data & 0x1F
        elif MICROCODE <= address < PATTERN_SRAM:
            word = (address - MICROCODE) >> 2
            part = (address - MICROCODE) & 3
            old = self.microcode[word] or 0
            old &= ~(0xFFFFFFFF << (32 * part))
            self.microcode[word] = old | (data << (32 * part))
        elif PATTERN_SRAM <= address < ROW_LUT:
            word = (address - PATTERN_SRAM) >> 1
            half = (address - PATTERN_SRAM) & 1
            old = self.pattern[word] or 0
            old &= ~(0xFFFFFFFF << (32 * half))
            self.pattern[word] = old | (data << (32 * half))
        elif ROW_LUT <= address < COL_LUT:
            self.row_lut[address - ROW_LUT] = data
        elif COL_LUT <= address < COL_LUT + 256:
            self.col_lut[address - COL_LUT] = data
        else:
            raise ValueError(f"no register at {address:#06x}")

    def registers(self):
        """Every writable register as {address: value}."""
        values = {
            LATENCY: self.latency,
            REF_CTRL: self.ref_ctrl,
            SCR_CTRL: self.scr_ctrl,
            SEED: self.seed,
            FIX0_LO: self.fix0 & 0xFFFFFFFF, FIX0_HI: self.fix0 >> 32,
            FIX1_LO: self.fix1 & 0xFFFFFFFF, FIX1_HI: self.fix1 >> 32,
            XBASE: self.xbase, XSTEP: self.xstep,
            YBASE: self.ybase, YSTEP: self.ystep,
        }
        for k, value in enumerate(self.loop_reload):
            values[LOOP_RELOAD + k] = value
        for i, value in enumerate(self.scr_sel):
            values[SCR_SEL + i] = value
        return values


class GateControl:
    """Gate state and the halt cause bits of STATUS, one clk_pg edge a call.

    fail and ring are halt requests that the controller sees ahead of this
    edge: a rising edge of fmt_fail sampled at the edge before, or a rising
    edge of the synchronized ring halt level. The edge that takes a request is
    the one where CLOSING begins. restart is a synchronized sync_in rising
    edge, and write the address of a valid write carried out at this edge.
    rst_ref_n and rst_ring_n do not reach this state.
    """

    def __init__(self):
        self.reset_pg()

    def reset_pg(self):
        self.state = OPEN
        self.halted_on_fail = False
        self.halted_on_ring = False

    def edge(self, fail=False, ring=False, restart=False, write=None, busy=False):
        """Advance one edge. Returns the result of the write, or None."""
        taken = self.state == OPEN and (fail or ring)
        result = None
        if write is not None:
            if self.state != OPEN or taken:
                result = NOT_READY
            elif busy:
                result = REFUSED
            else:
                result = OK

        # A START that is answered OK clears both bits, and a halt request
        # makes every write NOT_READY, so a clear and a set never meet.
        if result == OK and write == START:
            self.halted_on_fail = False
            self.halted_on_ring = False
        if taken:
            self.halted_on_fail |= fail
            self.halted_on_ring |= ring

        if taken:
            self.state = CLOSING
        elif self.state == CLOSING:
            self.state = CLOSED
        elif self.state == CLOSED and restart:
            self.state = OPEN
        return result

    @property
    def cause(self):
        """STATUS bits 11 and 10 in place."""
        return ((STATUS_HALTED_ON_FAIL if self.halted_on_fail else 0)
                | (STATUS_HALTED_ON_RING if self.halted_on_ring else 0))


class Beat:
    __slots__ = ("cmd", "row", "col", "wdata", "inserted", "x", "y", "topo",
                 "dinv", "bg", "reseed", "mask", "cmp")

    def __init__(self, cmd, row=0, col=0, wdata=0, inserted=False, x=0, y=0,
                 topo=0, dinv=0, bg=0, reseed=0, mask=0, cmp=0):
        self.cmd = cmd
        self.row = row
        self.col = col
        self.wdata = wdata
        self.inserted = inserted
        self.x = x
        self.y = y
        self.topo = topo
        self.dinv = dinv
        self.bg = bg
        self.reseed = reseed
        self.mask = mask
        self.cmp = cmp


class Pattern:
    """Sequencer, address ALUs, scramble and write background of one pattern.

    step() issues the next non-REF beat, instruction or drain NOP, in order.
    """

    def __init__(self, config, start):
        self.config = config
        self.pc = start & 0xFF
        self.counters = list(config.loop_reload)
        self.stack = []
        self.x = config.xbase & 0x3FFFF
        self.y = config.ybase & 0xFFF
        self.wprbs = config.seed & MASK31
        self.stack_overflow = False
        self.stack_underflow = False
        self.drain_left = None
        self.beats_issued = 0

    @property
    def done(self):
        return self.drain_left == 0

    def _alu(self, value, op, step, base, imm, width):
        mask = (1 << width) - 1
        if op == ADD_STEP:
            value += step
        elif op == SUB_STEP:
            value -= step
        elif op == LOAD_BASE:
            value = base
        elif op == LOAD_IMM:
            value = imm
        elif op == INC:
            value += 1
        elif op == DEC:
            value -= 1
        elif op == INVERT:
            value = ~value
        return value & mask

    def _scramble(self):
        cfg = self.config
        logical = self.x | (self.y << 18)
        row = 0
        col = 0
        for i in range(18):
            sel = cfg.scr_sel[i] & 0x1F
            if sel < 30:
                row |= ((logical >> sel) & 1) << i
        for i in range(12):
            sel = cfg.scr_sel[18 + i] & 0x1F
            if sel < 30:
                col |= ((logical >> sel) & 1) << i
        topo = 0
        if cfg.scr_ctrl & 1:
            word = cfg.read("row_lut", row & 0xFF)
            row = (row & ~0xFF) | (word & 0xFF)
            topo ^= (word >> 31) & 1
        if cfg.scr_ctrl & 2:
            word = cfg.read("col_lut", col & 0xFF)
            col = (col & ~0xFF) | (word & 0xFF)
            topo ^= (word >> 31) & 1
        return row, col, topo

    def _background(self, bg, x, y, cmd):
        cfg = self.config
        if bg == FIX0:
            return cfg.fix0
        if bg == FIX1:
            return cfg.fix1
        if bg == ADDR:
            return address_background(x, y)
        if bg == CHECKER:
            return replicate((x ^ y) & 1)
        if bg == PRBS:
            word, state = prbs_word(self.wprbs)
            if cmd == WR:
                self.wprbs = state
            return word
        if bg == PATTERN:
            return cfg.read("pattern", y & 0xFF)
        return 0

    def step(self):
        cfg = self.config
        self.beats_issued += 1
        if self.drain_left is not None:
            if self.drain_left == 0:
                raise RuntimeError("pattern already ended")
            self.drain_left -= 1
            return Beat(NOP, inserted=True, x=self.x, y=self.y)

        word = cfg.microcode[self.pc]
        if word is None:
            raise UnloadedWord(f"microcode {self.pc:#x}")
        ins = Instruction.decode(word)
        pc = self.pc

        self.x = self._alu(self.x, ins.xop, cfg.xstep, cfg.xbase, ins.ximm, 18)
        self.y = self._alu(self.y, ins.yop, cfg.ystep, cfg.ybase, ins.yimm, 12)
        row, col, topo = self._scramble()
        if ins.reseed:
            self.wprbs = cfg.seed & MASK31
        background = self._background(ins.bg, self.x, self.y, ins.cmd)
        wdata = background ^ replicate(ins.dinv ^ topo)

        ended = False
        next_pc = (pc + 1) & 0xFF
        if ins.op == JUMP:
            next_pc = ins.target
        elif ins.op == LOOP:
            if ins.loop < cfg.loop_count:
                if self.counters[ins.loop] != 0:
                    self.counters[ins.loop] -= 1
                    next_pc = ins.target
                else:
                    self.counters[ins.loop] = cfg.loop_reload[ins.loop]
        elif ins.op == CALL:
            if len(self.stack) == STACK_DEPTH:
                self.stack.pop(0)
                self.stack_overflow = True
            self.stack.append((pc + 1) & 0xFF)
            next_pc = ins.target
        elif ins.op == RET:
            if self.stack:
                next_pc = self.stack.pop()
            else:
                self.stack_underflow = True
                ended = True
        elif ins.op == END:
            ended = True
        self.pc = next_pc
        if ended:
            self.drain_left = cfg.latency

        return Beat(ins.cmd, row, col, wdata, x=self.x, y=self.y, topo=topo,
                    dinv=ins.dinv, bg=ins.bg, reseed=ins.reseed,
                    mask=ins.mask, cmp=ins.cmp)


class ExpectSide:
    """Expect PRBS and expected word, fed with the logged beat of each compare slot."""

    def __init__(self, config):
        self.config = config
        self.eprbs = config.seed & MASK31

    def compare(self, logged):
        """(cmp, mask, expect) of the slot that compares the logged beat, zeros for no compare."""
        cfg = self.config
        if logged is None:
            return 0, 0, 0
        if logged.reseed:
            self.eprbs = cfg.seed & MASK31
        if not logged.cmp:
            return 0, 0, 0
        bg = logged.bg
        if bg == FIX0:
            word = cfg.fix0
        elif bg == FIX1:
            word = cfg.fix1
        elif bg == ADDR:
            word = address_background(logged.x, logged.y)
        elif bg == CHECKER:
            word = replicate((logged.x ^ logged.y) & 1)
        elif bg == PRBS:
            word, self.eprbs = prbs_word(self.eprbs)
        elif bg == PATTERN:
            word = cfg.read("pattern", logged.y & 0xFF)
        else:
            word = 0
        return 1, logged.mask, word ^ replicate(logged.dinv ^ logged.topo)


def run(config, start, max_beats=None):
    """Non-REF beats of one pattern, instruction beats and drain NOPs.

    Returns (beats, pattern). With max_beats the stream is cut there, for
    patterns that are stopped by a reset.
    """
    pattern = Pattern(config, start)
    beats = []
    while not pattern.done:
        if max_beats is not None and len(beats) >= max_beats:
            break
        beats.append(pattern.step())
    return beats, pattern


def compares(config, beats):
    """(cmp, mask, expect) owed to each beat, shown READ_LATENCY beats after it."""
    expect = ExpectSide(config)
    return [expect.compare(None if beat.inserted else beat) for beat in beats]


def stream(config, beats, refresh_slots):
    """Full beat stream with REF beats inserted before the given non-REF indices.

    refresh_slots maps a non-REF index to the number of REF beats that leave
    just ahead of it. Each beat is returned as (cmd, row, col, wdata, cmp,
    mask, expect), with the read log run entry by entry. It exists to check
    that the per-beat compare list of compares() does not depend on where
    refreshes fall.
    """
    latency = config.latency
    log = [None] * LOG_DEPTH
    expect = ExpectSide(config)
    out = []
    position = 0

    def issue(beat):
        nonlocal position
        slot = (position - latency) % LOG_DEPTH
        logged = log[slot] if position >= latency else None
        cmp, mask, word = expect.compare(logged)
        log[position % LOG_DEPTH] = None if (beat is None or beat.inserted) else beat
        position += 1
        if beat is None:
            return (REF, 0, 0, 0, cmp, mask, word)
        if beat.inserted:
            return (beat.cmd, 0, 0, 0, cmp, mask, word)
        return (beat.cmd, beat.row, beat.col, beat.wdata, cmp, mask, word)

    for index, beat in enumerate(beats):
        for _ in range(refresh_slots.get(index, 0)):
            out.append(issue(None))
        out.append(issue(beat))
    return out


def fnv_words(value, words):
    for word in words:
        value = ((value ^ (word & 0xFFFFFFFF)) * 0x100000001B3) & MASK64
    return value


FNV_BASIS = 0xCBF29CE484222325


def beat_words(beat):
    if beat.inserted:
        return [beat.cmd << 18, 0, 0, 0]
    return [(beat.cmd << 18) | beat.row, beat.col,
            beat.wdata & 0xFFFFFFFF, beat.wdata >> 32]


def compare_words(entry):
    cmp, mask, word = entry
    return [(cmp << 8) | mask, word & 0xFFFFFFFF, word >> 32]


# MEMORY BIST
MBIST_CTRL = 0x0040
MBIST_STATUS = 0x0041
MBIST_FAIL = 0x0042

MBIST_WORDS = 256
MBIST_GROUP_LEAD = 4      # cycles ahead of a group's first operation
MBIST_GROUP_TRAIL = 8     # cycles behind its last
MBIST_COUNT_LIMIT = 0xFFFF

# Word on the data pins in a read: the complement of the expected word since
# release 1.6, the expected word itself in release 1.5
COMPLEMENT_COLLAR = "complement"
EXPECTED_COLLAR = "expected"
MBIST_COLLARS = (COMPLEMENT_COLLAR, EXPECTED_COLLAR)


class MbistMemory:
    """One memory as the BIST sees it: index, instance, width, group and ports."""

    def __init__(self, index, name, width, group, two_port=False, own_bist_pins=False):
        self.index = index
        self.name = name
        self.width = width
        self.group = group
        self.two_port = two_port              # written on port A, read on port B
        self.own_bist_pins = own_bist_pins    # A_BIST_* pins, functional pins unused


MBIST_MEMORIES = (
    MbistMemory(0, "u_mc0", 64, 0, own_bist_pins=True),
    MbistMemory(1, "u_mc1", 64, 0, own_bist_pins=True),
    MbistMemory(2, "u_scr_row", 32, 0),
    MbistMemory(3, "u_scr_col", 32, 0),
    MbistMemory(4, "u_pat_wr", 64, 1),
    MbistMemory(5, "u_pat_exp", 64, 1),
    MbistMemory(6, "u_log0", 32, 1, two_port=True),
    MbistMemory(7, "u_log1", 32, 1, two_port=True),
)

MBIST_MEMORY_INDEX = {memory.name: memory.index for memory in MBIST_MEMORIES}

# March C- as (operations, descending); an operation is (read, polarity)
MARCH_C_MINUS = (
    (((False, 0),), False),
    (((True, 0), (False, 1)), False),
    (((True, 1), (False, 0)), False),
    (((True, 0), (False, 1)), True),
    (((True, 1), (False, 0)), True),
    (((True, 0),), False),
)
MASK_ELEMENT = 6


def mbist_background(background, address, width):
    """D_b(a): 0 for the solid background, 0x55.. at even and 0xAA.. at odd addresses."""
    if background == 0:
        return 0
    word = 0x5555555555555555 if address % 2 == 0 else 0xAAAAAAAAAAAAAAAA
    return word & ((1 << width) - 1)


class MbistOperation:
    __slots__ = ("element", "background", "address", "read", "polarity", "masked")

    def __init__(self, element, background, address, read, polarity=0, masked=False):
        self.element = element
        self.background = background
        self.address = address
        self.read = read
        self.polarity = polarity
        self.masked = masked

    def write_word(self, width):
        """(data, mask) of a write, the mask's 1 writing its bit."""
        full = (1 << width) - 1
        word = mbist_background(self.background, self.address, width)
        if self.masked:
            return word ^ full, word
        return word ^ (full if self.polarity else 0), full

    def expected(self, width, compare_test=False):
        if self.masked:
            word = 0
        else:
            word = mbist_background(self.background, self.address, width)
            if self.polarity:
                word ^= (1 << width) - 1
        if compare_test:
            word ^= 1 << (self.address % width)
        return word


def mbist_operations(words=MBIST_WORDS):
    """The operations of one group, one a cycle, in the order they are issued."""
    for background in (0, 1):
        for element, (steps, descending) in enumerate(MARCH_C_MINUS):
            addresses = range(words - 1, -1, -1) if descending else range(words)
            for address in addresses:
                for read, polarity in steps:
                    yield MbistOperation(element, background, address, read, polarity)
    for address in range(words):
        yield MbistOperation(MASK_ELEMENT, 1, address, False, masked=True)
        yield MbistOperation(MASK_ELEMENT, 1, address, True, masked=True)


# FAULTS
STUCK, TRANSITION, COUPLING, MASK_WRITE, PIN, COMPARE = (
    "stuck", "transition", "coupling", "mask", "pin", "compare")
ENABLE_PINS = ("A_MEN", "A_WEN", "B_MEN", "B_REN", "B_WEN")
FUNCTIONAL_PINS = ("A_ADDR", "A_DIN", "A_BM", "B_ADDR") + ENABLE_PINS


class MbistFault:
    """One fault of one memory, or of its collar's compare.

    stuck: bit `bit` of word `address` holds `value`. A write leaves it and a
      read returns it.
    transition: that bit cannot change to `value`. A write that would take it
      from the other value to `value` leaves it unchanged (value 1 is a
      rising transition fault).
    coupling: a write that changes the aggressor bit (`address`, `bit`) to
      `value` sets the victim bit (`victim_address`, `victim_bit`) to
      `victim_value` (an idempotent coupling fault). Any other write to the
      aggressor, and every write to the victim, acts normally.
    mask: at word `address`, a write whose mask bit `bit` is clear writes that
      bit all the same.
    pin: functional input `pin` (A_ADDR, A_DIN, A_BM, or the two-port read
      address B_ADDR) is stuck at `value` in bit `bit`, at the macro's pin.
      The memories that the BIST reaches through their own A_BIST_* pins do
      not see it in a run. An enable pin (A_MEN, A_WEN, or B_MEN, B_REN,
      B_WEN of the two-port read port) has bit 0 only, and the macro then
      acts as its datasheet's operation table gives. Such a macro powers up
      with the words of mbist_power_up() and its output register at 0,
      because a run that cannot write or read it reports what it held.
    compare: the collar's compare of bit `bit` is stuck at `value`, 0 hiding
      every difference in that bit and 1 failing every read.
    """

    def __init__(self, memory, kind, address=0, bit=0, value=0, victim_address=0,
                 victim_bit=0, victim_value=0, pin=None):
        if isinstance(memory, str):
            memory = MBIST_MEMORY_INDEX[memory]
        if kind not in (STUCK, TRANSITION, COUPLING, MASK_WRITE, PIN, COMPARE):
            raise ValueError(f"unknown fault kind {kind}")
        width = MBIST_MEMORIES[memory].width
        if kind == PIN:
            if pin not in FUNCTIONAL_PINS:
                raise ValueError(f"unknown pin {pin}")
            if pin.startswith("B_") and not MBIST_MEMORIES[memory].two_port:
                raise ValueError(f"{MBIST_MEMORIES[memory].name} has no {pin}")
            if pin in ENABLE_PINS:
                limit = 1
            else:
                limit = 8 if pin.endswith("ADDR") else width
        else:
            limit = width
        if not 0 <= bit < limit or not 0 <= victim_bit < width:
            raise ValueError("bit out of range")
        if not 0 <= address < MBIST_WORDS or not 0 <= victim_address < MBIST_WORDS:
            raise ValueError("address out of range")
        if kind == COUPLING and victim_address == address:
            raise ValueError("aggressor and victim share a word")
        self.memory = memory
        self.kind = kind
        self.address = address
        self.bit = bit
        self.value = value & 1
        self.victim_address = victim_address
        self.victim_bit = victim_bit
        self.victim_value = victim_value & 1
        self.pin = pin

    @property
    def name(self):
        return MBIST_MEMORIES[self.memory].name

    def describe(self):
        if self.kind == STUCK:
            return f"{self.name} word {self.address} bit {self.bit} stuck at {self.value}"
        if self.kind == TRANSITION:
            edge = "rise" if self.value else "fall"
            return f"{self.name} word {self.address} bit {self.bit} cannot {edge}"
        if self.kind == COUPLING:
            edge = "rising" if self.value else "falling"
            return (f"{self.name} word {self.address} bit {self.bit} {edge} sets word "
                    f"{self.victim_address} bit {self.victim_bit} to {self.victim_value}")
        if self.kind == MASK_WRITE:
            return f"{self.name} word {self.address} bit {self.bit} written while masked"
        if self.kind == PIN and self.pin in ENABLE_PINS:
            return f"{self.name} {self.pin} stuck at {self.value}"
        if self.kind == PIN:
            return f"{self.name} {self.pin}[{self.bit}] stuck at {self.value}"
        return f"{self.name} collar compare of bit {self.bit} stuck at {self.value}"


def mbist_power_up(address, width):
    """Word `address` of a macro at power-up, as the fault bench fills it."""
    word = ((address + 1) * 0x9E3779B97F4A7C15) & MASK64
    return word >> (64 - width)


class MbistArray:
    """Content of one macro under its faults. Unwritten bits are unknown."""

    def __init__(self, memory, faults, collar=COMPLEMENT_COLLAR):
        if collar not in MBIST_COLLARS:
            raise ValueError(f"unknown collar {collar}")
        self.memory = memory
        self.collar = collar
        self.width = memory.width
        self.full = (1 << memory.width) - 1
        self.words = [0] * MBIST_WORDS
        self.known = [0] * MBIST_WORDS
        self.output = None
        self.faults = [f for f in faults if f.memory == memory.index and f.kind != COMPARE]
        self.pins = [] if memory.own_bist_pins else [f for f in self.faults if f.kind == PIN]
        self.enables = {f.pin: f.value for f in self.pins if f.pin in ENABLE_PINS}
        if self.enables:
            self.words = [mbist_power_up(a, self.width) for a in range(MBIST_WORDS)]
            self.known = [self.full] * MBIST_WORDS
            self.output = 0

    def _pin(self, name, value):
        for fault in self.pins:
            if fault.pin == name:
                value = (value & ~(1 << fault.bit)) | (fault.value << fault.bit)
        return value

    def write(self, address, data, mask):
        address = self._pin("A_ADDR", address)
        data = self._pin("A_DIN", data)
        mask = self._pin("A_BM", mask)
        old = self.words[address]
        for fault in self.faults:
            if fault.kind == MASK_WRITE and fault.address == address:
                mask |= 1 << fault.bit
        new = (old & ~mask) | (data & mask)
        known = self.known[address] | mask
        for fault in self.faults:
            if fault.address != address or fault.kind not in (TRANSITION, COUPLING):
                continue
            bit = 1 << fault.bit
            changes = (self.known[address] & bit) and bool(old & bit) != fault.value \
                and bool(new & bit) == fault.value
            if not changes:
                continue
            if fault.kind == TRANSITION:
                new = (new & ~bit) | (old & bit)
            else:
                victim = 1 << fault.victim_bit
                word = self.words[fault.victim_address]
                self.words[fault.victim_address] = (word & ~victim) | (
                    victim if fault.victim_value else 0)
                self.known[fault.victim_address] |= victim
        self.words[address] = new
        self.known[address] = known
        self._hold(address)

    def _hold(self, address):
        for fault in self.faults:
            if fault.kind == STUCK and fault.address == address:
                bit = 1 << fault.bit
                self.words[address] = (self.words[address] & ~bit) | (bit if fault.value else 0)
                self.known[address] |= bit

    def read(self, address):
        address = self._pin("B_ADDR" if self.memory.two_port else "A_ADDR", address)
        self._hold(address)
        if self.known[address] != self.full:
            raise ValueError(f"{self.memory.name} reads unwritten bits of word {address}")
        return self.words[address]

    def _enable(self, pin, driven):
        return bool(self.enables.get(pin, driven))

    def access(self, operation):
        """One operation at the macro's pins. Returns the output register after a read.

        The expected-word collar drives A_DIN and A_BM in a read as in a write
        of the same polarity, so a read that becomes a write-through writes
        the word the read expects in every bit that A_BM lets through. The
        complement collar inverts A_DIN in a read, so that such a write-through
        writes the complement there. The two-port macro is written on port A,
        whose A_MEN and A_WEN both carry the write, and read on port B, whose
        B_MEN and B_REN both carry the read, with A_REN, B_WEN, B_DIN and B_BM
        tied low.
        """
        address = operation.address
        read = operation.read
        data, mask = operation.write_word(self.width)
        if read and self.collar == COMPLEMENT_COLLAR:
            data ^= self.full
        if self.memory.two_port:
            if self._enable("A_MEN", not read) and self._enable("A_WEN", not read):
                self.write(address, data, mask)
            # B_BM is tied low, so a B_WEN high writes no bit and a
            # write-through returns the stored word as a read does
            if self._enable("B_MEN", read) and self._enable("B_REN", read):
                self.output = self.read(address)
        else:
            enable = self._enable("A_MEN", True)
            if enable and self._enable("A_WEN", not read):
                self.write(address, data, mask)
                if read:
                    self.output = self.words[self._pin("A_ADDR", address)]
            elif enable and read:
                self.output = self.read(address)
        if not read:
            return None
        if self.output is None:
            raise ValueError(f"{self.memory.name} compares an output register never loaded")
        return self.output


def mbist_run(compare_test=False, faults=(), collar=COMPLEMENT_COLLAR):
    """MBIST_STATUS and MBIST_FAIL after a run, its fail count and its length in cycles."""
    faults = tuple(faults)
    stuck_compare = {}
    for fault in faults:
        if fault.kind == COMPARE:
            stuck_compare.setdefault(fault.memory, []).append(fault)
    fail_bits = 0
    count = 0
    first = None
    cycles = 0
    for group in (0, 1):
        members = [m for m in MBIST_MEMORIES if m.group == group]
        arrays = [MbistArray(m, faults, collar) for m in members]
        operations = 0
        for operation in mbist_operations():
            operations += 1
            for array in arrays:
                width = array.width
                output = array.access(operation)
                if not operation.read:
                    continue
                difference = output ^ operation.expected(width, compare_test)
                for fault in stuck_compare.get(array.memory.index, ()):
                    bit = 1 << fault.bit
                    difference = (difference & ~bit) | (bit if fault.value else 0)
                if difference:
                    index = array.memory.index
                    fail_bits |= 1 << index
                    count = min(count + 1, MBIST_COUNT_LIMIT)
                    if first is None:
                        first = (index | (operation.element << 3)
                                 | (operation.background << 6) | (operation.address << 8))
        cycles += MBIST_GROUP_LEAD + operations + MBIST_GROUP_TRAIL
    status = (count << 16) | (fail_bits << 8) | 0x2
    return dict(status=status, fail=first or 0, count=count, cycles=cycles)
