#!/usr/bin/env python3
# Register map vectors for the register file testbench

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import registers as r  # noqa: E402

OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_LIVE = 3
OP_PULSE = 4
OP_CONFIG = 5
OP_COMMANDS = 6
OP_IRQ = 7
OP_FORWARDS = 8
OP_SECTION = 9

LIVE_INDEX = ["fault", "muted", "active_table", "swap_pending", "update_busy",
              "fill_busy", "cap_busy", "bist_busy", "step_now", "link_fill",
              "dropped", "bist_fail", "bist_cycles", "bist_active",
              "link_overflow", "adc_overflow", "cap_done", "bist_done"]
PULSE_INDEX = ["link_underflow", "adc_overrange", "update_done",
               "sample_taken"]
COMMAND_INDEX = ["update", "fill", "swap", "bin_clear", "cap_arm",
                 "bist_start"]
PORT_INDEX = ["tbl", "bin", "cap"]
CONFIG_GROUPS = 11

# REVISION, read-only, added in release 1.2 at a formerly unused address
REVISION = 0x15
REVISION_VALUE = 0x00000500

RW_REGISTERS = sorted(r.WRITE_MASK)
ALL_REGISTERS = list(range(REVISION + 1))
LIVE_REGISTERS = [r.STATUS, r.STEP_NOW, r.LINK_STATUS, r.UPDATE, r.DROPPED,
                  r.CAPTURE, r.BIST, r.BIST_CYCLES]


class RegisterMap(r.RegisterMap):
    """The model's map with REVISION, a constant that ignores writes."""

    def read(self, addr):
        if addr & 0xFFFF == REVISION:
            return REVISION_VALUE
        return super().read(addr)


class Vectors:
    def __init__(self, seed):
        self.model = RegisterMap()
        self.rand = random.Random(seed)
        self.lines = []
        self.sections = []

    def emit(self, op, arg, value, note=""):
        line = "%08x%08x%08x" % (op, arg & r.MASK32, value & r.MASK32)
        if note:
            line += " // " + note
        self.lines.append(line)

    def section(self, title):
        self.sections.append(title)
        self.emit(OP_SECTION, len(self.sections), 0, title)

    def write(self, addr, data):
        self.model.write(addr, data)
        self.emit(OP_WRITE, addr, data)

    def read(self, addr):
        self.emit(OP_READ, addr, self.model.read(addr))

    def live(self, name, value):
        self.model.set_input(name, value)
        self.emit(OP_LIVE, LIVE_INDEX.index(name), value)

    def pulse(self, name, count):
        self.model.pulse(name, count)
        self.emit(OP_PULSE, PULSE_INDEX.index(name), count)

    def config(self):
        c = self.model.config()
        groups = [
            c["run"] | c["correct_en"] << 1 | c["estimate_en"] << 2
            | c["loop_en"] << 3 | c["mute"] << 4,
            c["link_reset"] | c["fb_reset"] << 1,
            c["step"],
            c["loop_kp"] | c["loop_ki"] << 4 | c["fill_target"] << 8,
            c["carrier_w"],
            c["fb_phase"],
            c["env_delay"],
            c["ramp_step"],
            c["loop_delay"],
            c["mu"] | c["min_count"] << 16,
            c["cap_ref_sel"] | c["cap_fb_sel"] << 4,
        ]
        for index, value in enumerate(groups):
            self.emit(OP_CONFIG, index, value)

    def commands(self):
        counts = self.model.take_commands()
        for index, name in enumerate(COMMAND_INDEX):
            self.emit(OP_COMMANDS, index, counts[name])

    def irq(self):
        self.emit(OP_IRQ, 0, self.model.irq_pending())

    def forwards(self):
        counts = self.model.take_forwards()
        for index, port in enumerate(PORT_INDEX):
            self.emit(OP_FORWARDS, index, counts[port])

    def read_all(self):
        for addr in ALL_REGISTERS:
            self.read(addr)

    def random_live(self, name):
        return self.rand.getrandbits(r.LIVE_WIDTHS[name])


def build(v):
    rand = v.rand

    # reset values
    v.section("reset values")
    v.read_all()
    for addr in (0x0016, 0x001F, 0x0020, 0x0FFF):
        v.read(addr)
    v.config()
    v.irq()

    # identification, with writes to REVISION in between
    v.section("identification")
    v.read(r.ID)
    v.read(REVISION)
    for data in (0xFFFFFFFF, 0x00000000, 0x0000FDFF, 0x00000200):
        v.write(REVISION, data)
        v.read(REVISION)
        v.read(r.ID)
    v.read(r.STATUS)
    v.config()
    v.commands()
    v.forwards()

    # live inputs
    v.section("live inputs")
    v.live("step_now", 0x10624DD3)
    for name in ("step_now", "link_fill", "dropped", "bist_fail",
                 "bist_cycles"):
        for value in (v.random_live(name), (1 << r.LIVE_WIDTHS[name]) - 1,
                      v.random_live(name)):
            v.live(name, value)
            for addr in LIVE_REGISTERS:
                v.read(addr)
    for name in ("fault", "muted", "active_table", "swap_pending",
                 "update_busy", "fill_busy", "cap_busy", "bist_busy"):
        v.live(name, 1)
        for addr in LIVE_REGISTERS:
            v.read(addr)
        v.live(name, 0)
    v.read(r.STATUS)

    # read-write registers
    v.section("read-write registers")
    for addr in RW_REGISTERS:
        for data in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A,
                     rand.getrandbits(32), rand.getrandbits(32)):
            v.write(addr, data)
            v.read(addr)
        v.config()
    for addr in RW_REGISTERS:
        v.write(addr, rand.getrandbits(32))
    v.read_all()
    v.config()
    v.commands()

    # read-only registers and other addresses ignore writes
    v.section("read-only registers and unused addresses")
    for addr in (r.ID, r.STEP_NOW, r.LINK_STATUS, r.DROPPED, r.BIST_CYCLES,
                 0x0015, 0x0016, 0x001F, 0x0020, 0x00FF, 0x0FFF, 0x1400,
                 0x1FFF, 0x2400, 0x2FFF, 0x3800, 0x3FFF, 0x8000, 0xFFFF):
        v.write(addr, 0xFFFFFFFF)
        v.write(addr, rand.getrandbits(32))
    v.read_all()
    v.config()
    v.commands()
    v.forwards()

    # addresses one bit away from a register or a window
    v.section("addresses one bit away")
    for base, words in [(r.CTRL, 1), (r.BIST_CYCLES, 1)] + [
            (w[1], w[2]) for w in r.WINDOWS]:
        for bit in range(max(words.bit_length() - 1, 5), 16):
            addr = base ^ (1 << bit)
            v.read(addr)
            v.write(addr, rand.getrandbits(32))
            v.read(addr)
    v.read_all()
    v.write(r.STATUS, 1 << r.REFUSED_BIT)
    v.read(r.STATUS)
    v.forwards()

    # sticky status and interrupt
    v.section("sticky status and interrupt")
    v.write(r.IRQ_ENABLE, 0)
    for name in ("link_underflow", "adc_overrange", "update_done"):
        v.pulse(name, 1)
        v.read(r.STATUS)
        v.irq()
        bit = r.STICKY_PULSES[name]
        v.write(r.IRQ_ENABLE, 1 << bit)
        v.irq()
        v.write(r.STATUS, ~(1 << bit))
        v.read(r.STATUS)
        v.write(r.STATUS, 1 << bit)
        v.read(r.STATUS)
        v.irq()
        v.pulse(name, 3)
        v.irq()
        v.write(r.STATUS, 0xFFFFFFFF)
        v.irq()
    for name in ("link_overflow", "adc_overflow", "cap_done", "bist_done"):
        bit = r.STICKY_LEVELS[name]
        v.write(r.IRQ_ENABLE, 1 << bit)
        v.live(name, 1)
        v.read(r.STATUS)
        v.irq()
        v.write(r.STATUS, 1 << bit)
        v.read(r.STATUS)
        v.irq()
        v.live(name, 0)
        v.read(r.STATUS)
        v.live(name, 1)
        v.read(r.STATUS)
        v.irq()
        v.live(name, 0)
        v.write(r.STATUS, 1 << bit)
    for name in ("fault", "muted"):
        bit = 4 if name == "fault" else 5
        v.write(r.IRQ_ENABLE, 1 << bit)
        v.irq()
        v.live(name, 1)
        v.irq()
        v.write(r.STATUS, 1 << bit)
        v.read(r.STATUS)
        v.irq()
        v.live(name, 0)
        v.irq()
    v.write(r.IRQ_ENABLE, 0x3FF)
    for name in PULSE_INDEX[:3]:
        v.pulse(name, 1)
    for name in ("link_overflow", "adc_overflow", "cap_done", "bist_done"):
        v.live(name, 1)
    v.write(0x1200, 0x12345678)
    v.read(r.STATUS)
    v.irq()
    for bit in (0, 1, 2, 3, 6, 7, 8, 9):
        v.write(r.STATUS, 1 << bit)
        v.read(r.STATUS)
        v.irq()
    for name in ("link_overflow", "adc_overflow", "cap_done", "bist_done"):
        v.live(name, 0)
    v.write(r.IRQ_ENABLE, 0)
    v.forwards()

    # sample counter
    v.section("sample counter")
    v.read(r.SAMPLE_COUNT)
    v.pulse("sample_taken", 7)
    v.read(r.SAMPLE_COUNT)
    v.pulse("sample_taken", 300)
    v.read(r.SAMPLE_COUNT)
    v.write(r.SAMPLE_COUNT, 0xFFFFFFFF)
    v.read(r.SAMPLE_COUNT)
    v.pulse("sample_taken", 1)
    v.read(r.SAMPLE_COUNT)
    v.write(r.SAMPLE_COUNT, 0)
    v.read(r.SAMPLE_COUNT)

    # commands
    v.section("commands")
    for data in (0x1, 0x2, 0x4, 0x8, 0xF, 0x0, 0xFFFFFFF0, 0xFFFFFFFF):
        v.write(r.UPDATE, data)
        v.commands()
        v.read(r.UPDATE)
    for data in (0x100, 0x133, 0x022, 0x000, 0xFFFFFFFF, 0xFFFFFEFF):
        v.write(r.CAPTURE, data)
        v.commands()
        v.read(r.CAPTURE)
        v.config()
    v.write(r.CTRL, 0x1F)
    v.write(r.BIST, 0xFFFFFFFE)
    v.commands()
    v.read(r.CTRL)
    v.write(r.BIST, 0x1)
    v.commands()
    v.read(r.CTRL)
    v.read(r.BIST)
    v.config()
    v.write(r.CTRL, 0x02)
    v.write(r.BIST, 0xFFFFFFFF)
    v.commands()
    v.read(r.CTRL)
    v.write(r.CTRL, 0x1F)
    v.read(r.CTRL)
    v.config()

    # memory windows
    v.section("memory windows")
    for addr in (0x1000, 0x1001, 0x10AA, 0x1155, 0x11FE, 0x11FF):
        v.read(addr)
        v.write(addr, rand.getrandbits(32))
        v.read(addr)
    for addr in (0x1200, 0x1201, 0x12AA, 0x1355, 0x13FF, 0x2000, 0x2001,
                 0x2155, 0x22AA, 0x23FE, 0x23FF, 0x3000, 0x3001, 0x3155,
                 0x32AA, 0x33FF, 0x3400, 0x3401, 0x3555, 0x36AA, 0x37FF):
        v.read(addr)
    v.forwards()
    v.read(r.STATUS)
    for addr in (0x1200, 0x13FF, 0x2000, 0x23FF, 0x3000, 0x37FF):
        v.write(addr, rand.getrandbits(32))
        v.read(r.STATUS)
        v.write(r.STATUS, 1 << r.REFUSED_BIT)
        v.read(addr)
    v.forwards()

    v.section("memory windows during BIST")
    v.live("bist_active", 1)
    for addr in (0x1000, 0x11FF, 0x1200, 0x13FF, 0x2000, 0x23FF, 0x3000,
                 0x37FF):
        v.read(addr)
    v.read(r.STATUS)
    for addr in (0x1000, 0x11FF, 0x1200, 0x2000, 0x3000, 0x37FF):
        v.write(addr, rand.getrandbits(32))
        v.read(r.STATUS)
        v.write(r.STATUS, 1 << r.REFUSED_BIT)
    v.write(0x0015, 1)
    v.read(r.STATUS)
    v.write(r.CARRIER_W, 0x600DF00D)
    v.read(r.CARRIER_W)
    v.forwards()
    v.live("bist_active", 0)
    for addr in (0x1000, 0x11FF, 0x1200):
        v.read(addr)
    v.forwards()

    # random mix
    v.section("random accesses")
    windows = [0x1000, 0x1200, 0x2000, 0x3000]
    for _ in range(400):
        choice = rand.randrange(12)
        if choice < 3:
            addr = rand.choice(RW_REGISTERS + [r.STATUS, r.SAMPLE_COUNT,
                                                 r.UPDATE, r.BIST])
            data = rand.getrandbits(32)
            if addr == r.BIST and rand.randrange(4):
                data &= ~1
            v.write(addr, data)
        elif choice < 6:
            v.read(rand.randrange(0x18))
        elif choice == 6:
            name = rand.choice(LIVE_INDEX)
            v.live(name, v.random_live(name))
        elif choice == 7:
            v.pulse(rand.choice(PULSE_INDEX), rand.randrange(1, 5))
        elif choice == 8:
            base = rand.choice(windows)
            v.read(base + rand.randrange(0x200))
        elif choice == 9:
            base = rand.choice(windows)
            v.write(base + rand.randrange(0x200), rand.getrandbits(32))
        elif choice == 10:
            v.irq()
            v.commands()
        else:
            v.config()
            v.forwards()
    v.live("bist_active", 0)
    v.read_all()
    v.config()
    v.commands()
    v.forwards()
    v.irq()
    v.emit(OP_END, 0, 0)


def main():
    out = os.path.join(HERE, "map.hex")
    v = Vectors(seed=20)
    build(v)
    with open(out, "w") as f:
        f.write("// Generated by tests/cases/reg_file/gen_map.py from "
                "model/registers.py. Do not edit.\n")
        f.write("// op, argument, value\n")
        for line in v.lines:
            f.write(line + "\n")
    print("gen_map: %d vectors in %d sections written to %s"
          % (len(v.lines), len(v.sections), out))


if __name__ == "__main__":
    main()
