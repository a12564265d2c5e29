"""Bit-exact reference model of the Lugenda-CST sample stream and register map."""

import tables

TILES = 8
SLOTS = 8
CODE_WORDS = 32
CODE_CHIPS = 4096
MEMORY_CHIP_LAST = 4091

MASK14 = (1 << 14) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
RATE_SCALE = 4    # CODE_RATE and START_PHASE count in 2^-46 chip, the phase in 2^-48
SLOT_SUM_BITS = 17

ID_VALUE = 0x4C430100

OKAY = 0
SLVERR = 2

# slot register rows and their word counts
PARAMETER_ROW = 0
START_ROW = 1
START_PHASE_ROW = 2
ROW_WORDS = (6, 6, 5)

# row 0, the paged parameter row
CODE_RATE_LO = 0
CODE_RATE_HI = 1
CARRIER_RATE = 2
POWER = 3
NAV_WORD = 4
CONTROL = 5
PAGED_WORDS = 6

# row 1, the start record's chip and LFSR states
START_LFSR01 = 0
START_CHIP = 1
START_LFSR23 = 2
RELOAD2 = 3
RELOAD01 = 4
RELOAD3 = 5

# row 2, the start record's phases, symbol and navigation word
START_PHASE_LO = 0
START_PHASE_HI = 1
START_CARRIER = 2
START_SYMBOL = 3
START_NAV = 4

# top register offsets
REG_ID = 0x00
REG_CONFIG = 0x04
REG_STATUS = 0x08
REG_SWAP = 0x0C
REG_GAIN = 0x10
REG_EPOCH = 0x14


class UndefinedState(Exception):
    """A turn or a sum used state that the specification leaves undefined."""


# ENGINE COUNT

def channel_count(engines):
    return TILES * engines * SLOTS


def config_value(engines):
    return TILES | (engines << 4) | (channel_count(engines) << 8)


def tile_sum_bits(engines):
    return SLOT_SUM_BITS + (engines - 1).bit_length()


def top_sum_bits(engines):
    return tile_sum_bits(engines) + 3


def channel_of(tile, engine, slot, engines):
    return SLOTS * engines * tile + SLOTS * engine + slot


def place_of(channel, engines):
    return channel // (SLOTS * engines), (channel // SLOTS) % engines, channel % SLOTS


# ADDRESSES

def slot_address(tile, engine, slot, word, row=PARAMETER_ROW):
    return 0x80000 + 0x10000 * tile + 0x4000 * engine + 0x100 * row + 0x20 * slot + 4 * word


def code_address(tile, engine, code, slot, word, part):
    return (0x80000 + 0x10000 * tile + 0x4000 * engine + 0x2000 + 0x1000 * code
            + 0x200 * slot + 0x10 * word + 4 * part)


def decode(address, engines):
    """Returns the target of a byte address as a tuple, ('unmapped',) if none."""
    address &= 0xFFFFC
    if address < 0x20:
        if address <= REG_EPOCH:
            return ("top", address)
        return ("unmapped",)
    if address < 0x80000:
        return ("unmapped",)
    tile = (address >> 16) & 7
    engine = (address >> 14) & 3
    if engine >= engines:
        return ("unmapped",)
    offset = address & 0x3FFF
    if offset < 0x2000:
        row = (offset >> 8) & 3
        word = (offset >> 2) & 7
        if offset & 0x1C00 or row >= len(ROW_WORDS) or word >= ROW_WORDS[row]:
            return ("unmapped",)
        return ("slot", tile, engine, (offset >> 5) & 7, row, word)
    return ("code", tile, engine, (offset >> 12) & 1, (offset >> 9) & 7, (offset >> 4) & 31,
            (offset >> 2) & 3)


# LFSR

def lfsr_length(kind):
    """Register length of a type; the off, reserved and memory types have 14 stages."""
    return tables.LFSR_LENGTH.get(kind, 14)


def lfsr_taps(kind):
    """Feedback taps of a type; types without any shift in zeros."""
    return tables.TAPS.get(kind, ((), (), (), ()))


_TAP_MASKS = {}


def lfsr_step(register, taps, length):
    mask = _TAP_MASKS.get(taps)
    if mask is None:
        mask = sum(1 << (tap - 1) for tap in taps)
        _TAP_MASKS[taps] = mask
    feedback = bin(register & mask).count("1") & 1
    return ((register << 1) & ((1 << length) - 1)) | feedback


def lfsr_out(register, length):
    return (register >> (length - 1)) & 1


def masked_states(states, kind):
    """States with bits [13:n] cleared; None marks a state never written."""
    mask = (1 << lfsr_length(kind)) - 1
    return [None if state is None else state & mask for state in states]


def stepped_registers(registers, reloads, kind, chip):
    """LFSR registers after a code step from chip to chip + 1 that is not a wrap."""
    taps = lfsr_taps(kind)
    length = lfsr_length(kind)
    stepped = [None if register is None else lfsr_step(register, taps[index], length)
               for index, register in enumerate(registers)]
    if kind == tables.TYPE_GPS_L5 and chip == tables.L5_XA_SHORT:
        reloaded = masked_states(reloads, kind)
        stepped[0] = reloaded[0]
        stepped[2] = reloaded[2]
    return stepped


def registers_at_chip(kind, reloads, chip):
    """LFSR registers of a code at a chip, stepped from its chip-0 states."""
    registers = masked_states(reloads, kind)
    for index in range(chip):
        registers = stepped_registers(registers, reloads, kind, index)
    return registers


def register_outputs(registers, kind):
    if any(register is None for register in registers):
        return None, None
    length = lfsr_length(kind)
    return (lfsr_out(registers[0], length) ^ lfsr_out(registers[1], length),
            lfsr_out(registers[2], length) ^ lfsr_out(registers[3], length))


def secondary(code, index):
    return code[index] if index < len(code) else 0


def memory_chip(words, chip):
    word = words[chip >> 7]
    if word is None:
        raise UndefinedState("memory code chip %d read from an unwritten word" % chip)
    return (word >> (chip & 127)) & 1


def cs100_chip(words, period):
    """Chip of the slot's own CS100 code, which is word 0 of its C code memory."""
    if period >= tables.CS100_LENGTH:
        return 0
    if words[0] is None:
        raise UndefinedState("CS100 chip %d read from an unwritten word" % period)
    return (words[0] >> period) & 1


# CONTEXT

class Context:
    """Turn state of one slot. None marks a field the specification leaves undefined."""

    __slots__ = ("code_phase", "carrier_phase", "lfsr", "chip", "symbol", "nav", "chip_a",
                 "chip_b")

    def __init__(self, known=True):
        value = 0 if known else None
        self.code_phase = value
        self.carrier_phase = value
        self.lfsr = [value] * 4
        self.chip = value
        self.symbol = value
        self.nav = value
        self.chip_a = value
        self.chip_b = value

    def copy(self):
        other = Context()
        for name in self.__slots__:
            setattr(other, name, getattr(self, name))
        other.lfsr = list(self.lfsr)
        return other


class Row:
    """One slot's parameter row of a page, decoded from its six words."""

    __slots__ = ("code_rate", "carrier_rate", "power", "nav_word", "kind", "restart")

    def __init__(self, words):
        if words[CONTROL] is None:
            raise UndefinedState("parameter row read before its type was written")
        # A word never written stays None: a restart turn gives zero without it, and only a
        # turn that uses it fails.
        if words[CODE_RATE_LO] is None or words[CODE_RATE_HI] is None:
            self.code_rate = None
        else:
            self.code_rate = words[CODE_RATE_LO] | ((words[CODE_RATE_HI] & MASK14) << 32)
        self.carrier_rate = None if words[CARRIER_RATE] is None else words[CARRIER_RATE] & MASK32
        self.power = None if words[POWER] is None else words[POWER] & MASK14
        self.nav_word = None if words[NAV_WORD] is None else words[NAV_WORD] & MASK32
        self.kind = words[CONTROL] & 0xF
        self.restart = (words[CONTROL] >> 4) & 1
        if self.kind not in tables.ACTIVE_TYPES:
            self.kind = tables.TYPE_OFF


def _field(word, shift, mask=MASK14):
    return None if word is None else (word >> shift) & mask


class StartRecord:
    """One slot's start record, decoded from rows 1 and 2. None marks a field never written."""

    __slots__ = ("lfsr", "chip", "reload", "phase", "carrier", "symbol", "nav")

    def __init__(self, first, second):
        self.lfsr = [_field(first[START_LFSR01], 0), _field(first[START_LFSR01], 16),
                     _field(first[START_LFSR23], 0), _field(first[START_LFSR23], 16)]
        self.chip = _field(first[START_CHIP], 0)
        self.reload = [_field(first[RELOAD01], 0), _field(first[RELOAD01], 16),
                       _field(first[RELOAD2], 0), _field(first[RELOAD3], 0)]
        if second[START_PHASE_LO] is None or second[START_PHASE_HI] is None:
            self.phase = None
        else:
            self.phase = second[START_PHASE_LO] | ((second[START_PHASE_HI] & MASK14) << 32)
        self.carrier = _field(second[START_CARRIER], 0, MASK32)
        self.symbol = _field(second[START_SYMBOL], 0)
        self.nav = _field(second[START_NAV], 0, MASK32)


def control_reads_code(control_word):
    return control_word is not None and (control_word & 0xF) in tables.CODE_READING_TYPES


# TURN

def restart_first(context, reloads, kind, record):
    """First restart turn: chip, LFSR registers and reload states from the start record."""
    context.chip = record.chip
    context.lfsr = masked_states(record.lfsr, kind)
    reloads[:] = record.reload
    context.code_phase = None
    context.carrier_phase = None


def restart_second(context, kind, record, code_b, code_c):
    """Second restart turn: phases, symbol, navigation buffer and current chips."""
    context.code_phase = None if record.phase is None else RATE_SCALE * record.phase
    context.carrier_phase = record.carrier
    context.symbol = record.symbol
    context.nav = record.nav
    if kind in tables.MEMORY_TYPES:
        chip = context.chip
        if chip is None or chip > MEMORY_CHIP_LAST:
            context.chip_a = context.chip_b = None
        else:
            context.chip_a = memory_chip(code_b, chip)
            context.chip_b = memory_chip(code_c, chip)
    else:
        context.chip_a, context.chip_b = register_outputs(context.lfsr, kind)


def turn(context, reloads, row, record, code_b, code_c, restart=0):
    """One turn of a slot. Updates the context and reload states and returns (yI, yQ).

    restart is 1 or 2 in the first and second restart turn after a swap, else 0.
    """
    kind = row.kind
    if restart == 1:
        restart_first(context, reloads, kind, record)
        return 0, 0
    if restart == 2:
        restart_second(context, kind, record, code_b, code_c)
        return 0, 0
    if kind == tables.TYPE_OFF:
        return 0, 0
    if context.code_phase is None or context.carrier_phase is None:
        raise UndefinedState("active turn on a slot whose phases are undefined")
    if row.code_rate is None or row.carrier_rate is None or row.power is None:
        raise UndefinedState("active turn with rates or power never written")

    # phases
    total = context.code_phase + RATE_SCALE * row.code_rate
    carry = total >> 48
    code_phase = total & MASK48
    carrier_phase = (context.carrier_phase + row.carrier_rate) & MASK32
    context.code_phase = code_phase
    context.carrier_phase = carrier_phase

    # code step
    if carry:
        chip = context.chip
        if chip is None:
            raise UndefinedState("code step on an undefined chip index")
        if chip >= tables.CODE_LENGTH[kind] - 1:
            context.chip = 0
            context.lfsr = masked_states(reloads, kind)
            symbol = context.symbol
            if symbol is None:
                raise UndefinedState("symbol update of an undefined symbol counter")
            period = symbol & 0x1FF
            bit = symbol >> 9
            period_next = 0 if period >= tables.CYCLE[kind] - 1 else period + 1
            if kind in (1, 4):
                nav_step = period == 19
            elif kind == 3:
                nav_step = period % 20 == 19
            elif kind == 2:
                nav_step = period in (9, 19)
            else:
                nav_step = True
            if nav_step:
                if bit == 31:
                    context.nav = row.nav_word
                    bit = 0
                else:
                    if context.nav is None:
                        raise UndefinedState("navigation shift of an undefined buffer")
                    context.nav = (context.nav << 1) & MASK32
                    bit += 1
            context.symbol = (bit << 9) | period_next
        else:
            context.chip = chip + 1
            context.lfsr = stepped_registers(context.lfsr, reloads, kind, chip)
        if kind in tables.MEMORY_TYPES:
            context.chip_a = memory_chip(code_b, context.chip)
            context.chip_b = memory_chip(code_c, context.chip)
        else:
            context.chip_a, context.chip_b = register_outputs(context.lfsr, kind)

    chip_a = context.chip_a
    chip_b = context.chip_b
    if chip_a is None or chip_b is None or context.nav is None or context.symbol is None:
        raise UndefinedState("modulation from an undefined chip, symbol or navigation bit")

    # data bits
    period = context.symbol & 0x1FF
    message = (context.nav >> 31) & 1
    if kind == tables.TYPE_GPS_CA:
        data_a = chip_a ^ message
        data_b = 0
    elif kind == tables.TYPE_GPS_L5:
        data_a = chip_a ^ tables.NH10[period % 10] ^ message
        data_b = chip_b ^ secondary(tables.NH20, period)
    elif kind == tables.TYPE_E5A:
        data_a = chip_a ^ tables.CS20[period % 20] ^ message
        data_b = chip_b ^ cs100_chip(code_c, period)
    elif kind == tables.TYPE_E5_ALTBOC:
        data_a = chip_a ^ secondary(tables.CS20, period) ^ message
        data_b = chip_b ^ tables.CS4[period % 4]
    else:
        data_a = chip_a ^ message
        data_b = chip_b ^ secondary(tables.CS25, period)
    level_a = 1 - 2 * data_a
    level_b = 1 - 2 * data_b

    # subcarriers
    fraction = code_phase >> 40
    boc1 = -1 if code_phase >> 47 else 1
    boc6 = -1 if ((fraction * 12) >> 8) & 1 else 1

    # baseband
    if kind == tables.TYPE_GPS_CA:
        base_i = tables.UNIT * level_a
        base_q = 0
    elif kind in (tables.TYPE_GPS_L5, tables.TYPE_E5A):
        base_i = tables.UNIT * level_a
        base_q = tables.UNIT * level_b
    elif kind == tables.TYPE_E5_ALTBOC:
        # the chip index is read only here, so a slot that never steps its code may leave it unset
        if context.chip is None:
            raise UndefinedState("AltBOC subcarrier from an undefined chip index")
        quarter = (2 * (context.chip & 1) + ((fraction * 6) >> 8)) % 4
        alt_cos = 1 if quarter in (0, 3) else -1
        alt_sin = 1 if quarter in (0, 1) else -1
        base_i = tables.HALF_UNIT * alt_cos * (level_a + level_b)
        base_q = tables.HALF_UNIT * alt_sin * (level_b - level_a)
    elif kind == tables.TYPE_E1_BOC:
        base_i = tables.HALF_UNIT * boc1 * (level_a - level_b)
        base_q = 0
    else:
        base_i = (tables.CBOC_WEIGHT_1 * boc1 * (level_a - level_b) // 2
                  + tables.CBOC_WEIGHT_6 * boc6 * (level_a + level_b) // 2)
        base_q = 0

    # carrier rotation and power
    index = carrier_phase >> 24
    cosine = tables.COS[index]
    sine = tables.SIN[index]
    rotated_i = (base_i * cosine - base_q * sine) >> tables.ROTATION_SHIFT
    rotated_q = (base_i * sine + base_q * cosine) >> tables.ROTATION_SHIFT
    return (rotated_i * row.power) >> tables.POWER_SHIFT, (rotated_q * row.power) >> tables.POWER_SHIFT


def saturate16(value):
    return max(-32768, min(32767, value))


def output_word(sum_i, sum_q, gain):
    """sample_data for one pair of top sums."""
    out_i = saturate16((sum_i * gain + 8192) >> tables.GAIN_SHIFT)
    out_q = saturate16((sum_q * gain + 8192) >> tables.GAIN_SHIFT)
    return ((out_i & 0xFFFF) << 16) | (out_q & 0xFFFF)


# CHIP

class Lugenda:
    """The whole subsystem at rotation resolution, with its register map, for an engine count.

    It starts at power-up with the core domain in reset, so the contexts hold their reset
    values and the engines are idle.
    """

    def __init__(self, engines):
        self.engines = engines
        self.channels = channel_count(engines)
        self.pages = [[[None] * PAGED_WORDS for _ in range(self.channels)] for _ in range(2)]
        self.records = [[[None] * ROW_WORDS[START_ROW], [None] * ROW_WORDS[START_PHASE_ROW]]
                        for _ in range(self.channels)]
        self.reloads = [[None] * 4 for _ in range(self.channels)]
        self.codes = [[[None] * CODE_WORDS for _ in range(2)] for _ in range(self.channels)]
        self.staging = [[[None] * 3 for _ in range(engines)] for _ in range(TILES)]
        self.core_reset()

    def copy(self):
        other = Lugenda.__new__(Lugenda)
        other.engines = self.engines
        other.channels = self.channels
        other.pages = [[list(row) for row in page] for page in self.pages]
        other.records = [[list(row) for row in record] for record in self.records]
        other.reloads = [list(states) for states in self.reloads]
        other.codes = [[list(code) for code in channel] for channel in self.codes]
        other.staging = [[list(engine) for engine in tile] for tile in self.staging]
        other.contexts = [context.copy() for context in self.contexts]
        other.restart_due = list(self.restart_due)
        other.rows = None
        other.active_page = self.active_page
        other.swap_pending = self.swap_pending
        other.armed = self.armed
        other.strobe_count = self.strobe_count
        other.swap_strobe = self.swap_strobe
        other.core_in_reset = self.core_in_reset
        other.running = self.running
        other.gain = self.gain
        return other

    # resets and swaps

    def core_reset(self):
        self.contexts = [Context() for _ in range(self.channels)]
        self.restart_due = [0] * self.channels
        self.active_page = 0
        self.swap_pending = False
        self.armed = False
        self.strobe_count = 0
        self.swap_strobe = 0
        self.gain = tables.GAIN_RESET
        self.core_in_reset = True
        self.running = False
        self.rows = None

    def core_release(self):
        self.core_in_reset = False

    def control_reset(self):
        self.staging = [[[0] * 3 for _ in range(self.engines)] for _ in range(TILES)]

    def forget_contexts(self):
        """Marks every context undefined, so that a run depends on restarts alone."""
        self.contexts = [Context(known=False) for _ in range(self.channels)]

    def epoch_strobe(self):
        """Counts a strobe that the core domain sees; one that finds a swap armed takes it."""
        if self.core_in_reset or self.strobe_count is None:
            return
        self.strobe_count = (self.strobe_count + 1) & 0xFFFF
        if self.armed:
            self.swap_strobe = self.strobe_count

    def swap(self):
        """Makes the shadow page active; the first swap after a core reset starts the engines."""
        self.active_page ^= 1
        self.swap_pending = False
        self.armed = False
        self.running = True
        self.rows = None
        for channel in range(self.channels):
            control = self.pages[self.active_page][channel][CONTROL]
            if control is not None and (control >> 4) & 1:
                self.restart_due[channel] = 1
                # The reload states follow at once: nothing reads them before the restart's
                # first turn, which loads the same values.
                self.reloads[channel] = list(self.start_record(channel).reload)
            else:
                self.restart_due[channel] = 0

    def shadow_page(self):
        return self.active_page ^ 1

    def start_record(self, channel):
        return StartRecord(*self.records[channel])

    def active_kind(self, channel):
        control = self.pages[self.active_page][channel][CONTROL]
        if control is None:
            raise UndefinedState("channel %d has no type in the active page" % channel)
        kind = control & 0xF
        return kind if kind in tables.ACTIVE_TYPES else tables.TYPE_OFF

    # sample stream

    def _active_rows(self):
        if self.rows is None:
            self.rows = [Row(words) for words in self.pages[self.active_page]]
        return self.rows

    def rotation(self, per_channel=False):
        """Runs one rotation and returns its top sums (and each channel's y if asked)."""
        if not self.running:
            raise UndefinedState("rotation of idle engines")
        rows = self._active_rows()
        sum_i = 0
        sum_q = 0
        values = [] if per_channel else None
        for channel in range(self.channels):
            row = rows[channel]
            restart = self.restart_due[channel]
            if restart:
                self.restart_due[channel] = 2 if restart == 1 else 0
                record = self.start_record(channel)
            elif row.kind == tables.TYPE_OFF:
                if per_channel:
                    values.append((0, 0))
                continue
            else:
                record = None
            y_i, y_q = turn(self.contexts[channel], self.reloads[channel], row, record,
                            self.codes[channel][0], self.codes[channel][1], restart)
            sum_i += y_i
            sum_q += y_q
            if per_channel:
                values.append((y_i, y_q))
        if per_channel:
            return sum_i, sum_q, values
        return sum_i, sum_q

    def run(self, rotations):
        return [self.rotation() for _ in range(rotations)]

    # register map

    def write(self, address, data):
        """Performs a bus write and returns its response."""
        target = decode(address, self.engines)
        data &= MASK32
        if target[0] == "unmapped":
            return SLVERR
        if target[0] == "top":
            offset = target[1]
            if offset in (REG_SWAP, REG_GAIN, REG_EPOCH):
                if self.core_in_reset:
                    return SLVERR
                if offset == REG_GAIN:
                    self.gain = data & 0xFFFF
                elif offset == REG_SWAP and data & 1 and not self.swap_pending:
                    self.swap_pending = True
                    self.armed = True
            return OKAY
        if target[0] == "slot":
            _, tile, engine, slot, row, word = target
            channel = channel_of(tile, engine, slot, self.engines)
            if self.swap_pending:
                return SLVERR
            if row == PARAMETER_ROW:
                self.pages[self.shadow_page()][channel][word] = data
                self.rows = None
            else:
                self.records[channel][row - 1][word] = data
            return OKAY
        _, tile, engine, code, slot, word, part = target
        if part < 3:
            self.staging[tile][engine][part] = data
            return OKAY
        channel = channel_of(tile, engine, slot, self.engines)
        if self.running and not self.core_in_reset:
            control = self.pages[self.active_page][channel][CONTROL]
            if control is None:
                raise UndefinedState("commit to channel %d with no type in the active page" % channel)
            if control_reads_code(control):
                return SLVERR
        parts = self.staging[tile][engine]
        if any(value is None for value in parts):
            raise UndefinedState("commit with an unwritten staging part")
        self.codes[channel][code][word] = parts[0] | (parts[1] << 32) | (parts[2] << 64) | (data << 96)
        return OKAY

    def read(self, address):
        """Returns (response, data) of a bus read."""
        target = decode(address, self.engines)
        if target[0] == "unmapped":
            return SLVERR, 0
        if target[0] == "top":
            offset = target[1]
            if offset == REG_ID:
                return OKAY, ID_VALUE
            if offset == REG_CONFIG:
                return OKAY, config_value(self.engines)
            if offset == REG_STATUS:
                return OKAY, int(self.core_in_reset)
            if self.core_in_reset:
                return SLVERR, 0
            if offset == REG_SWAP:
                return OKAY, (int(self.armed) << 2) | (self.active_page << 1) | int(self.swap_pending)
            if offset == REG_EPOCH:
                if self.strobe_count is None:
                    raise UndefinedState("EPOCH read after a strobe that may or may not have taken the arm")
                return OKAY, (self.swap_strobe << 16) | self.strobe_count
            return OKAY, self.gain
        return OKAY, 0
