# Register map and SPI frame model

CMD_WRITE = 0x02
CMD_READ = 0x03
WRITE_BITS = 56
READ_BITS = 64
READ_DATA_FIRST_BIT = 32

ID_VALUE = 0x41524731
MASK32 = 0xFFFFFFFF

# register addresses
ID = 0x00
CTRL = 0x01
SOFT_RESET = 0x02
STATUS = 0x03
IRQ_ENABLE = 0x04
RATE_STEP = 0x05
RATE_LOOP = 0x06
STEP_NOW = 0x07
LINK_STATUS = 0x08
SAMPLE_COUNT = 0x09
CARRIER_W = 0x0A
FB_PHASE = 0x0B
ENV_DELAY = 0x0C
RAMP_STEP = 0x0D
LOOP_DELAY = 0x0E
EST_CFG = 0x0F
UPDATE = 0x10
DROPPED = 0x11
CAPTURE = 0x12
BIST = 0x13
BIST_CYCLES = 0x14
LAST_REGISTER = BIST_CYCLES

NAMES = {
    ID: "ID", CTRL: "CTRL", SOFT_RESET: "SOFT_RESET", STATUS: "STATUS",
    IRQ_ENABLE: "IRQ_ENABLE", RATE_STEP: "RATE_STEP", RATE_LOOP: "RATE_LOOP",
    STEP_NOW: "STEP_NOW", LINK_STATUS: "LINK_STATUS",
    SAMPLE_COUNT: "SAMPLE_COUNT", CARRIER_W: "CARRIER_W", FB_PHASE: "FB_PHASE",
    ENV_DELAY: "ENV_DELAY", RAMP_STEP: "RAMP_STEP", LOOP_DELAY: "LOOP_DELAY",
    EST_CFG: "EST_CFG", UPDATE: "UPDATE", DROPPED: "DROPPED",
    CAPTURE: "CAPTURE", BIST: "BIST", BIST_CYCLES: "BIST_CYCLES",
}

# writable fields and their reset values
WRITE_MASK = {
    CTRL: 0x0000001F,
    SOFT_RESET: 0x00000003,
    IRQ_ENABLE: 0x000003FF,
    RATE_STEP: 0xFFFFFFFF,
    RATE_LOOP: 0x00000FFF,
    CARRIER_W: 0xFFFFFFFF,
    FB_PHASE: 0x0000FFFF,
    ENV_DELAY: 0x00003FFF,
    RAMP_STEP: 0x000000FF,
    LOOP_DELAY: 0x000000FF,
    EST_CFG: 0x0FFF00FF,
    CAPTURE: 0x00000033,
}

RESET = {
    CTRL: 0,
    SOFT_RESET: 0,
    IRQ_ENABLE: 0,
    RATE_STEP: 0x10624DD3,
    RATE_LOOP: 0x000008A4,
    CARRIER_W: 0,
    FB_PHASE: 0,
    ENV_DELAY: 0,
    RAMP_STEP: 0x10,
    LOOP_DELAY: 0,
    EST_CFG: 0x00100040,
    CAPTURE: 0,
}

CTRL_CORRECT_EN = 1 << 1

# sticky STATUS bits and what sets them
STICKY_PULSES = {"link_underflow": 0, "adc_overrange": 3, "update_done": 6}
STICKY_LEVELS = {"link_overflow": 1, "adc_overflow": 2, "cap_done": 7,
                 "bist_done": 8}
REFUSED_BIT = 9
STICKY_MASK = 0x3CF

# live inputs with their widths
LIVE_WIDTHS = {
    "fault": 1, "muted": 1, "active_table": 1, "swap_pending": 1,
    "update_busy": 1, "fill_busy": 1, "cap_busy": 1, "bist_busy": 1,
    "step_now": 32, "link_fill": 5, "dropped": 16, "bist_fail": 7,
    "bist_cycles": 16, "bist_active": 1,
    "link_overflow": 1, "adc_overflow": 1, "cap_done": 1, "bist_done": 1,
}

# command bits
COMMANDS = {
    "update": (UPDATE, 0),
    "fill": (UPDATE, 1),
    "swap": (UPDATE, 2),
    "bin_clear": (UPDATE, 3),
    "cap_arm": (CAPTURE, 8),
    "bist_start": (BIST, 0),
}

# memory windows: name, first word address, words, writable
WINDOWS = (
    ("shadow", 0x1000, 0x200, True),
    ("active", 0x1200, 0x200, False),
    ("bins", 0x2000, 0x400, False),
    ("capture", 0x3000, 0x800, False),
)

# the port each window is forwarded to, and the width of its address
WINDOW_PORT = {"shadow": "tbl", "active": "tbl", "bins": "bin",
               "capture": "cap"}
PORT_ADDR_BITS = {"tbl": 10, "bin": 10, "cap": 11}
PORTS = ("tbl", "bin", "cap")


def classify(addr):
    """Return ("register", index), (window name, port address) or (None, 0)."""
    addr &= 0xFFFF
    if addr <= LAST_REGISTER:
        return "register", addr
    for name, base, words, _ in WINDOWS:
        if base <= addr < base + words:
            port = WINDOW_PORT[name]
            return name, addr & ((1 << PORT_ADDR_BITS[port]) - 1)
    return None, 0


def window_writable(name):
    return any(w[0] == name and w[3] for w in WINDOWS)


def responder_word(port, port_addr):
    """Contents that the unit testbench's window responders start with."""
    step = {"tbl": 0x00010003, "bin": 0x00010005, "cap": 0x00010007}[port]
    base = {"tbl": 0x10000000, "bin": 0x20000000, "cap": 0x30000000}[port]
    return (base + port_addr * step) & MASK32


class RegisterMap:
    """The register file as seen over SPI, one access at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.regs = dict(RESET)
        self.sticky = 0
        self.sample_count = 0
        self.live = {name: 0 for name in LIVE_WIDTHS}
        self.memory = {port: {} for port in PORTS}
        self.commands = {name: 0 for name in COMMANDS}
        self.forwards = {port: 0 for port in PORTS}

    # inputs from the other units
    def set_input(self, name, value):
        value &= (1 << LIVE_WIDTHS[name]) - 1
        if name in STICKY_LEVELS and value and not self.live[name]:
            self.sticky |= 1 << STICKY_LEVELS[name]
        self.live[name] = value

    def pulse(self, name, count=1):
        if count <= 0:
            return
        if name == "sample_taken":
            self.sample_count = (self.sample_count + count) & MASK32
        else:
            self.sticky |= 1 << STICKY_PULSES[name]

    # derived values
    def status(self):
        live = self.live
        word = self.sticky
        word |= live["fault"] << 4
        word |= live["muted"] << 5
        word |= live["active_table"] << 16
        word |= live["swap_pending"] << 17
        word |= live["update_busy"] << 18
        word |= live["fill_busy"] << 19
        word |= live["cap_busy"] << 20
        word |= live["bist_busy"] << 21
        return word

    def irq_pending(self):
        return int((self.status() & self.regs[IRQ_ENABLE] & 0x3FF) != 0)

    def config(self):
        """Values of the cfg_* ports."""
        r = self.regs
        return {
            "run": r[CTRL] & 1,
            "correct_en": (r[CTRL] >> 1) & 1,
            "estimate_en": (r[CTRL] >> 2) & 1,
            "loop_en": (r[CTRL] >> 3) & 1,
            "mute": (r[CTRL] >> 4) & 1,
            "link_reset": r[SOFT_RESET] & 1,
            "fb_reset": (r[SOFT_RESET] >> 1) & 1,
            "step": r[RATE_STEP],
            "loop_kp": r[RATE_LOOP] & 0xF,
            "loop_ki": (r[RATE_LOOP] >> 4) & 0xF,
            "fill_target": (r[RATE_LOOP] >> 8) & 0xF,
            "carrier_w": r[CARRIER_W],
            "fb_phase": r[FB_PHASE],
            "env_delay": r[ENV_DELAY],
            "ramp_step": r[RAMP_STEP],
            "loop_delay": r[LOOP_DELAY],
            "mu": r[EST_CFG] & 0xFF,
            "min_count": (r[EST_CFG] >> 16) & 0xFFF,
            "cap_ref_sel": r[CAPTURE] & 0x3,
            "cap_fb_sel": (r[CAPTURE] >> 4) & 0x3,
        }

    def take_commands(self):
        counts = dict(self.commands)
        self.commands = {name: 0 for name in COMMANDS}
        return counts

    def take_forwards(self):
        counts = dict(self.forwards)
        self.forwards = {port: 0 for port in PORTS}
        return counts

    def memory_word(self, port, port_addr):
        return self.memory[port].get(port_addr, responder_word(port, port_addr))

    # accesses
    def read(self, addr):
        kind, index = classify(addr)
        if kind == "register":
            return self._read_register(index)
        if kind is None or self.live["bist_active"]:
            return 0
        port = WINDOW_PORT[kind]
        self.forwards[port] += 1
        return self.memory_word(port, index)

    def write(self, addr, data):
        data &= MASK32
        kind, index = classify(addr)
        if kind == "register":
            self._write_register(index, data)
        elif kind is not None:
            if self.live["bist_active"] or not window_writable(kind):
                self.sticky |= 1 << REFUSED_BIT
            else:
                port = WINDOW_PORT[kind]
                self.forwards[port] += 1
                self.memory[port][index] = data

    def _read_register(self, index):
        live = self.live
        if index == ID:
            return ID_VALUE
        if index in WRITE_MASK:
            value = self.regs[index]
            if index == CAPTURE:
                value |= live["cap_busy"] << 16
                value |= live["cap_done"] << 17
            return value
        if index == STATUS:
            return self.status()
        if index == STEP_NOW:
            return live["step_now"]
        if index == LINK_STATUS:
            return live["link_fill"]
        if index == SAMPLE_COUNT:
            return self.sample_count
        if index == UPDATE:
            return self.status() & 0x000F0000
        if index == DROPPED:
            return live["dropped"]
        if index == BIST:
            return ((live["bist_busy"] << 8) | (live["bist_done"] << 9)
                    | (live["bist_fail"] << 16))
        if index == BIST_CYCLES:
            return live["bist_cycles"]
        return 0

    def _write_register(self, index, data):
        if index in WRITE_MASK:
            self.regs[index] = data & WRITE_MASK[index]
        elif index == STATUS:
            self.sticky &= ~data & STICKY_MASK
        elif index == SAMPLE_COUNT:
            self.sample_count = 0
        for name, (register, bit) in COMMANDS.items():
            if register == index and (data >> bit) & 1:
                self.commands[name] += 1
        if index == BIST and data & 1:
            self.regs[CTRL] &= ~CTRL_CORRECT_EN


# SPI frames
def word_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def bits_word(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | (bit & 1)
    return value


def write_frame(addr, data):
    """MOSI bits of a write frame, frame bit 0 first."""
    return (word_bits(CMD_WRITE, 8) + word_bits(addr, 16)
            + word_bits(data, 32))


def read_frame(addr):
    """MOSI bits of a read frame; turnaround and data bits are sent as 0."""
    return word_bits(CMD_READ, 8) + word_bits(addr, 16) + [0] * 40


def frame_request(mosi_bits):
    """The request that a frame of these bits issues, if any.

    Returns None, ("read", addr) or ("write", addr, data). Bits after the
    64th are ignored, and a frame cut short before its last write bit
    issues nothing.
    """
    bits = list(mosi_bits)[:READ_BITS]
    if len(bits) < 24:
        return None
    command = bits_word(bits[0:8])
    addr = bits_word(bits[8:24])
    if command == CMD_READ:
        return ("read", addr)
    if command == CMD_WRITE and len(bits) >= WRITE_BITS:
        return ("write", addr, bits_word(bits[24:56]))
    return None


def miso_bits(mosi_bits, rdata, answered=True):
    """MISO level seen by the host at each sampling edge of the frame.

    Element i is the level the host samples at the rising edge of frame
    bit i. Read data is 0 when the answer has not reached the slave by
    frame bit 31.
    """
    count = min(len(mosi_bits), READ_BITS)
    levels = [0] * count
    request = frame_request(mosi_bits)
    if request is None or request[0] != "read":
        return levels
    word = rdata if answered else 0
    data = word_bits(word, 32)
    for i in range(READ_DATA_FIRST_BIT, count):
        levels[i] = data[i - READ_DATA_FIRST_BIT]
    return levels
