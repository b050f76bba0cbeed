#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# control_vectors.py
# Register, strip control and reset sequences with expected results
# ----------------------------------------------------------------------------

import argparse
import os
import random

OKAY   = 0
SLVERR = 2

# Operation codes, as tb_control.sv reads them
OP_WRITE       = 0x00
OP_WRITE_AW    = 0x01
OP_WRITE_W     = 0x02
OP_READ        = 0x03
OP_WRITE_READ  = 0x04
OP_EVENT       = 0x05
OP_CHECK_CORE  = 0x06
OP_CHECK_SET   = 0x07
OP_WAIT        = 0x08
OP_CORE_RESET  = 0x09
OP_CFG_RESET   = 0x0A
OP_START_RESET = 0x0B
OP_CLEAR_RACE  = 0x0C
OP_CHECK_IRQ   = 0x0D
OP_LEVEL       = 0x0E

ADDR_CTRL       = 0x00
ADDR_STATUS     = 0x04
ADDR_IRQ_ENABLE = 0x08
ADDR_TILES      = 0x0C
ADDR_PARAMETER  = 0x10
PARAMETERS      = 11

# Events: writer_done, seq_done, out_done, overrun, tlast_error
EVENT_WRITER = 1
EVENT_SEQ    = 2
EVENT_OUT    = 4
EVENT_OVERRUN = 8
EVENT_TLAST  = 16


def strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return mask


# ============================================================================
# Model of the registers and the strip control
# ============================================================================

class Model:
    def __init__(self):
        self.reset_cfg()
        self.reset_core()

    def reset_cfg(self):
        self.tiles = 1
        self.parameters = [0] * PARAMETERS
        self.irq_enable = 0

    def reset_core(self):
        self.held = [0, 0]
        self.writer_due = [0, 0]
        self.seq_due = [0, 0]
        self.next_set = 0
        self.writer_ptr = 0
        self.seq_ptr = 0
        self.out_ptr = 0
        self.flags = 0
        self.sets = [[0] * (PARAMETERS + 1) for _ in range(2)]

    def status(self):
        busy = int(self.held[0] or self.held[1])
        full = int(self.held[0] and self.held[1])
        return (self.flags << 8) | (full << 1) | busy

    def read(self, address):
        word = address >> 2
        if word == 0:
            return 0, OKAY
        if word == 1:
            return self.status(), OKAY
        if word == 2:
            return self.irq_enable << 8, OKAY
        if word == 3:
            return self.tiles, OKAY
        if 4 <= word < 4 + PARAMETERS:
            return self.parameters[word - 4], OKAY
        return 0, SLVERR

    def write(self, address, data, strobe):
        word = address >> 2
        mask = strobe_mask(strobe)
        if word == 0:
            if strobe & 1 and data & 1:
                if (self.held[0] and self.held[1]) or self.tiles == 0:
                    return SLVERR
                self.start()
            return OKAY
        if word == 1:
            if strobe & 2:
                self.flags &= ~(data >> 8) & 7
            return OKAY
        if word == 2:
            if strobe & 2:
                self.irq_enable = (data >> 8) & 7
            return OKAY
        if word == 3:
            self.tiles = (self.tiles & ~mask | data & mask) & 0xFFFF
            return OKAY
        if 4 <= word < 4 + PARAMETERS:
            index = word - 4
            self.parameters[index] = self.parameters[index] & ~mask | data & mask
            return OKAY
        return SLVERR

    def start(self):
        k = self.next_set
        self.sets[k] = [self.tiles] + list(self.parameters)
        self.held[k] = 1
        self.writer_due[k] = 1
        self.seq_due[k] = 1
        self.next_set ^= 1

    def event(self, mask):
        if mask & EVENT_WRITER and not self.writer_due[self.writer_ptr]:
            raise ValueError("writer done with no strip")
        if mask & EVENT_SEQ and not self.seq_due[self.seq_ptr]:
            raise ValueError("sequencer done with no strip")
        if mask & EVENT_OUT and not self.held[self.out_ptr]:
            raise ValueError("output done with no strip")
        if mask & EVENT_WRITER:
            self.writer_due[self.writer_ptr] = 0
            self.writer_ptr ^= 1
        if mask & EVENT_SEQ:
            self.seq_due[self.seq_ptr] = 0
            self.seq_ptr ^= 1
        if mask & EVENT_OUT:
            self.held[self.out_ptr] = 0
            self.out_ptr ^= 1
            self.flags |= 1
        if mask & EVENT_OVERRUN:
            self.flags |= 2
        if mask & EVENT_TLAST:
            self.flags |= 4

    def core_word(self):
        return ((self.held[1] << 8) | (self.held[0] << 7)
                | (self.writer_due[self.writer_ptr] << 6) | (self.writer_ptr << 5)
                | (self.seq_due[self.seq_ptr] << 4) | (self.seq_ptr << 3) | self.flags)

    def irq(self):
        return int((self.flags & self.irq_enable) != 0)


# ============================================================================
# Sequence
# ============================================================================

class Sequence:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.model = Model()
        self.lines = []

    def emit(self, op, address=0, strobe=0, data=0, expect=0, resp=0, arg=0):
        self.lines.append("%02x %02x %x %08x %08x %x %04x" % (op, address, strobe, data, expect, resp, arg))

    def write(self, address, data, strobe=0xF, order=OP_WRITE, gap=0):
        resp = self.model.write(address, data, strobe)
        self.emit(order, address, strobe, data, 0, resp, gap)

    def read(self, address):
        value, resp = self.model.read(address)
        self.emit(OP_READ, address, 0, 0, value, resp)

    def write_read(self, address, data, strobe=0xF):
        old, _ = self.model.read(address)
        resp = self.model.write(address, data, strobe)
        self.emit(OP_WRITE_READ, address, strobe, data, old, resp)

    def event(self, mask, phase):
        self.model.event(mask)
        self.emit(OP_EVENT, data=mask, arg=phase)

    def check_core(self):
        self.emit(OP_CHECK_CORE, expect=self.model.core_word())

    def check_sets(self):
        for parity in range(2):
            for index in range(PARAMETERS + 1):
                self.emit(OP_CHECK_SET, address=parity, expect=self.model.sets[parity][index], arg=index)

    def check_irq(self):
        self.emit(OP_CHECK_IRQ, expect=self.model.irq())

    def wait(self, cycles):
        self.emit(OP_WAIT, arg=cycles)

    def core_reset(self, length, phase):
        self.model.reset_core()
        self.emit(OP_CORE_RESET, strobe=phase, arg=length)

    def cfg_reset(self, length):
        self.model.reset_cfg()
        self.emit(OP_CFG_RESET, arg=length)

    def start_then_core_reset(self):
        resp = self.model.write(ADDR_CTRL, 1, 0xF)
        self.model.reset_core()
        self.emit(OP_START_RESET, ADDR_CTRL, 0xF, 1, 0, resp)

    def clear_race(self, flag_bits, mask, offset):
        """W1C of flag_bits with event mask raised offset core cycles from the clear."""
        if offset < 0:
            self.model.event(mask)
            self.model.write(ADDR_STATUS, flag_bits << 8, 0xF)
        else:
            self.model.write(ADDR_STATUS, flag_bits << 8, 0xF)
            self.model.event(mask)
        self.emit(OP_CLEAR_RACE, ADDR_STATUS, 0xF, flag_bits << 8, 0, OKAY, ((offset & 0xFF) << 8) | mask)

    def level(self, start, clear_bits, phase):
        if start:
            self.model.start()
        self.model.flags &= ~clear_bits & 7
        self.emit(OP_LEVEL, data=(int(start) << 3) | clear_bits, arg=phase)

    def random_data(self):
        return self.rng.getrandbits(32)

    def random_strobe(self):
        return self.rng.randint(0, 15)


def build(seed):
    seq = Sequence(seed)
    rng = seq.rng

    # Reset values
    for address in range(0, 0x40, 4):
        seq.read(address)
    seq.read(0xFC)
    seq.check_core()
    seq.check_irq()

    # Every register with random data and strobes, in all three channel orders
    writable = [ADDR_IRQ_ENABLE, ADDR_TILES] + [ADDR_PARAMETER + 4 * k for k in range(PARAMETERS)]
    for _ in range(60):
        address = rng.choice(writable)
        order = rng.choice((OP_WRITE, OP_WRITE_AW, OP_WRITE_W))
        seq.write(address, seq.random_data(), seq.random_strobe(), order, rng.randint(0, 4))
        seq.read(rng.choice(writable))
    for address in writable:
        seq.read(address)

    # Unmapped and read-only-bit writes, unused address bits
    for address in (0x3C, 0x40, 0x80, 0xFC):
        seq.write(address, seq.random_data(), 0xF, rng.choice((OP_WRITE, OP_WRITE_AW, OP_WRITE_W)), 2)
        seq.read(address)
    seq.write(ADDR_STATUS, 0xFFFFF8FF, 0xF)
    seq.read(ADDR_STATUS)
    seq.read(ADDR_TILES | 3)

    # Write and read of one register on one edge
    for address in (ADDR_TILES, ADDR_PARAMETER + 8, ADDR_PARAMETER + 40, ADDR_IRQ_ENABLE, ADDR_STATUS, 0x50):
        seq.write_read(address, seq.random_data(), seq.random_strobe())
        seq.read(address)

    # START refused with TILES = 0 and without its strobe
    seq.write(ADDR_TILES, 0, 0x3)
    seq.write(ADDR_CTRL, 1, 0xF)
    seq.check_core()
    seq.write(ADDR_TILES, 0x0305, 0x3)
    seq.write(ADDR_CTRL, 0xFFFFFFFE, 0xF)
    seq.write(ADDR_CTRL, 1, 0xE)
    seq.read(ADDR_STATUS)

    # Two strips queued, a third refused
    for k in range(PARAMETERS):
        seq.write(ADDR_PARAMETER + 4 * k, seq.random_data())
    seq.write(ADDR_CTRL, 1, 0x1, OP_WRITE_AW, 3)
    seq.wait(2)
    seq.check_core()
    seq.write(ADDR_TILES, 7, 0xF)
    for k in range(PARAMETERS):
        seq.write(ADDR_PARAMETER + 4 * k, seq.random_data(), 0xF, OP_WRITE_W, 1)
    seq.write(ADDR_CTRL, 1, 0xF)
    seq.wait(2)
    seq.read(ADDR_STATUS)
    seq.write(ADDR_CTRL, 1, 0xF)
    seq.check_core()
    seq.check_sets()

    # Parameter writes during the strips change only the pending set
    for k in range(PARAMETERS):
        seq.write(ADDR_PARAMETER + 4 * k, seq.random_data(), seq.random_strobe())
    seq.wait(2)
    seq.check_sets()

    # Stage events on both core phases
    for phase, mask in ((0, EVENT_WRITER), (1, EVENT_SEQ), (1, EVENT_WRITER), (0, EVENT_SEQ),
                        (0, EVENT_OUT), (1, EVENT_OVERRUN)):
        seq.event(mask, phase)
        seq.wait(2)
        seq.check_core()
        seq.read(ADDR_STATUS)

    # A queued strip after one is freed, then all freed
    seq.write(ADDR_CTRL, 1, 0xF)
    seq.wait(2)
    seq.check_core()
    seq.check_sets()
    for phase, mask in ((1, EVENT_WRITER | EVENT_SEQ), (0, EVENT_OUT), (0, EVENT_TLAST),
                        (1, EVENT_OUT)):
        seq.event(mask, phase)
        seq.wait(2)
        seq.check_core()
    seq.read(ADDR_STATUS)

    # Interrupt follows the flags and their enables
    seq.write(ADDR_IRQ_ENABLE, 0x0200, 0x2)
    seq.wait(2)
    seq.check_irq()
    seq.write(ADDR_STATUS, 0x0200, 0x2)
    seq.wait(2)
    seq.check_irq()
    seq.write(ADDR_IRQ_ENABLE, 0x0700, 0xF)
    seq.wait(2)
    seq.check_irq()
    seq.write(ADDR_STATUS, 0x0700, 0x1)
    seq.read(ADDR_STATUS)
    seq.write(ADDR_STATUS, 0x0700, 0x2)
    seq.wait(2)
    seq.check_irq()
    seq.read(ADDR_STATUS)

    # Clear against a raise one core cycle before, in and after the clear
    for flag, mask in ((1, EVENT_OUT), (2, EVENT_OVERRUN), (4, EVENT_TLAST)):
        for offset in (-1, 0, 1):
            if mask == EVENT_OUT:
                seq.write(ADDR_CTRL, 1, 0xF)
                seq.event(EVENT_WRITER | EVENT_SEQ, 0)
            seq.clear_race(flag, mask, offset)
            seq.wait(2)
            seq.read(ADDR_STATUS)
            seq.check_core()
    seq.write(ADDR_STATUS, 0x0700, 0xF)
    seq.read(ADDR_STATUS)

    # Start and clear levels rising on either core phase are taken once
    for phase in (0, 1):
        seq.level(True, 0, phase)
        seq.check_core()
        seq.event(EVENT_WRITER | EVENT_SEQ | EVENT_OVERRUN | EVENT_TLAST, 1 - phase)
        seq.check_core()
        seq.level(False, 6, phase)
        seq.check_core()
        seq.event(EVENT_OUT, phase)
        seq.level(False, 1, 1 - phase)
        seq.check_core()
    seq.read(ADDR_STATUS)

    # Core reset alone, with strips held and flags set
    seq.write(ADDR_CTRL, 1, 0xF)
    seq.event(EVENT_OVERRUN, 1)
    seq.wait(2)
    seq.check_core()
    seq.core_reset(1, 0)
    seq.read(ADDR_STATUS)
    seq.check_core()
    seq.read(ADDR_TILES)
    seq.write(ADDR_CTRL, 1, 0xF)
    seq.core_reset(9, 1)
    seq.write(ADDR_TILES, 3, 0xF)
    seq.read(ADDR_TILES)

    # START accepted just before the core reset is discarded
    seq.start_then_core_reset()
    seq.read(ADDR_STATUS)
    seq.check_core()
    seq.write(ADDR_CTRL, 1, 0xF)
    seq.wait(2)
    seq.check_core()

    # Cfg reset alone keeps the core
    seq.event(EVENT_TLAST, 0)
    seq.write(ADDR_IRQ_ENABLE, 0x0400, 0xF)
    seq.wait(2)
    seq.check_irq()
    seq.cfg_reset(5)
    seq.check_irq()
    seq.read(ADDR_STATUS)
    seq.read(ADDR_TILES)
    seq.read(ADDR_PARAMETER)
    seq.check_core()
    seq.check_sets()
    seq.write(ADDR_PARAMETER + 4, 0x12345678, 0xF)
    seq.read(ADDR_PARAMETER + 4)

    return seq.lines


def main():
    parser = argparse.ArgumentParser(description="Control unit sequences")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    lines = build(arguments.seed)
    with open(os.path.join(arguments.out, "control_ops.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("control_vectors: %d operations" % len(lines))


if __name__ == "__main__":
    main()
