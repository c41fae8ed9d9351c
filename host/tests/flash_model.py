import heapq
import os
import sys
import zlib

sys.path.insert(0, os.environ.get("HOST_SOURCE", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")))

import bitstream  # noqa: E402
import camera_update as host  # noqa: E402

CYCLE = 8
NANOSECONDS = 1_000_000_000

# assumed flash times, typical and maximum
PROGRAM_TYPICAL = 700_000
PROGRAM_MAXIMUM = 3_000_000
ERASE_TYPICAL = 150_000_000
ERASE_MAXIMUM = 2_000_000_000

STATUS_WIP = 0x01
STATUS_WEL = 0x02


class NorFlash:
    """A 128 Mbit SPI NOR flash: program only clears bits, erase sets a 64 KB sector."""

    def __init__(self, jedec=0xEF4018, program_time=PROGRAM_TYPICAL, erase_time=ERASE_TYPICAL,
                 protect_upper_half=True):
        self.memory = bytearray(b"\xff") * host.FLASH_SIZE
        self.jedec = jedec
        self.program_time = program_time
        self.erase_time = erase_time
        # BP2..BP0 = 111 with TB = 0 covers the upper half of a 128 Mbit part
        self.status = 0x1C if protect_upper_half else 0x00
        self.busy_until = 0
        self.observers = []

    def busy(self, now):
        return now < self.busy_until

    def read_status(self, now):
        return self.status | (STATUS_WIP if self.busy(now) else 0)

    def protected(self, address):
        return (self.status & 0x1C) == 0x1C and address >= host.FLASH_SIZE // 2

    def write_enable(self, now):
        if not self.busy(now):
            self.status |= STATUS_WEL

    def change(self, kind, address, new):
        for observer in self.observers:
            observer(kind, address, bytes(self.memory[address:address + len(new)]), new)
        self.memory[address:address + len(new)] = new

    def sector_erase(self, address, now):
        enabled = self.status & STATUS_WEL
        self.status &= ~STATUS_WEL
        if self.busy(now) or not enabled or self.protected(address):
            return
        start = address & ~(host.SECTOR - 1)
        self.change("erase", start, b"\xff" * host.SECTOR)
        self.busy_until = now + self.erase_time

    def page_program(self, address, data, now):
        enabled = self.status & STATUS_WEL
        self.status &= ~STATUS_WEL
        if self.busy(now) or not enabled or self.protected(address):
            return
        start = address & ~(host.PAGE - 1)
        page = bytearray(self.memory[start:start + host.PAGE])
        for index, byte in enumerate(data):
            offset = (address + index) % host.PAGE
            page[offset] &= byte
        self.change("program", start, bytes(page))
        self.busy_until = now + self.program_time

    def read(self, address, length):
        return bytes(self.memory[address:address + length])


def spi_time(byte_count, divider=4):
    # chip select high and low around each transfer
    return (byte_count * 8 + 2) * divider * CYCLE


class FlashWindow:
    """Register window 7 with its flash controller, at the level of register accesses and command times."""

    def __init__(self, flash, divider=4, key_timeout=1 << 27, program_timeout=468_750,
                 erase_timeout=312_500_000, golden_base=host.GOLDEN_BASE, jump_sector=host.JUMP_SECTOR):
        self.flash = flash
        self.divider = divider
        self.key_timeout = key_timeout * CYCLE
        self.program_timeout = program_timeout * CYCLE
        self.erase_timeout = erase_timeout * CYCLE
        self.golden_base = golden_base
        self.jump_sector = jump_sector
        self.buffers = [bytearray(b"\x00") * host.PAGE, bytearray(b"\x00") * host.PAGE]
        self.address = 0
        self.length = 0
        self.events = []
        self.reboot_pulses = []
        self.commands = []
        self.reset()

    def reset(self):
        self.busy = False
        self.done = False
        self.refused = False
        self.key = False
        self.key_time = 0
        self.error = 0
        self.code = 0
        self.last_command = 0
        self.status_register = 0
        self.jedec = 0
        self.crc = 0
        self.reboot_at = None
        self.running = None
        self.steps = []

    def domain_reset(self, now):
        self.advance(now)
        self.reset()

    # timeline of the running command
    def schedule(self, time, action):
        heapq.heappush(self.steps, (time, len(self.steps), action))

    def advance(self, now):
        while self.steps and self.steps[0][0] <= now:
            time, _, action = heapq.heappop(self.steps)
            action(time)
        if self.reboot_at is not None and now >= self.reboot_at:
            self.reboot_pulses.append(self.reboot_at)
            self.reboot_at = None

    def key_armed(self, now):
        return self.key and now - self.key_time < self.key_timeout

    def status_word(self, now):
        return (int(self.busy) | int(self.done) << 1 | int(self.key_armed(now)) << 2 | int(self.refused) << 3
                | int(self.reboot_at is not None) << 4 | self.error << 8 | self.code << 12
                | self.status_register << 16)

    # register accesses
    def read(self, address, now):
        self.advance(now)
        if address == 0x7000:
            return host.OK, self.jedec
        if address == 0x7004:
            return host.OK, self.status_word(now)
        if address == 0x7008:
            return host.OK, self.address
        if address == 0x700C:
            return host.OK, self.length
        if address == 0x7010:
            return host.OK, self.last_command
        if address == 0x7014:
            return host.OK, self.crc
        if address == 0x7018:
            return host.OK, int(self.key_armed(now))
        if address == 0x701C:
            return host.OK, int(self.reboot_at is not None)
        buffer, offset = self.buffer_word(address)
        if buffer is None or self.buffer_in_use(buffer):
            return host.ERROR, 0
        return host.OK, int.from_bytes(self.buffers[buffer][offset:offset + 4], "big")

    def write(self, address, value, now):
        self.advance(now)
        if address == 0x7008:
            self.address = value & 0xFFFFFF
            return host.OK
        if address == 0x700C:
            self.length = value & 0x1FFFFFF
            return host.OK
        if address == 0x7010:
            return self.accept(value, now)
        if address == 0x7018:
            self.key = value == host.UNLOCK_KEY
            self.key_time = now
            return host.OK
        if address == 0x701C:
            if self.busy or self.reboot_at is not None:
                self.refused = True
                return host.ERROR
            if value != host.REBOOT_KEY:
                return host.ERROR
            self.reboot_at = now + 12_500 * CYCLE
            return host.OK
        buffer, offset = self.buffer_word(address)
        if buffer is None or self.buffer_in_use(buffer):
            return host.ERROR
        self.buffers[buffer][offset:offset + 4] = (value & 0xFFFFFFFF).to_bytes(4, "big")
        return host.OK

    def buffer_word(self, address):
        for index, base in enumerate(host.FLASH_BUFFER):
            if base <= address < base + host.PAGE and address % 4 == 0:
                return index, address - base
        return None, 0

    def buffer_in_use(self, buffer):
        return self.busy and self.running is not None and self.running[0] in (3, 4) and self.running[1] == buffer

    # commands
    def accept(self, value, now):
        if self.busy or self.reboot_at is not None:
            self.refused = True
            return host.ERROR
        code = value & 7
        buffer = (value >> 4) & 1
        address = self.address
        length = self.length
        self.commands.append((now, code, address, length, buffer))
        armed = self.key_armed(now)
        self.key_time = now
        self.last_command = value & 0x17
        self.refused = False
        self.done = False
        self.code = code

        error = 0
        if code not in (1, 2, 3, 4, 5):
            error = 6
        elif code in (2, 3) and (address >= self.golden_base
                                 or address & ~(host.SECTOR - 1) == self.jump_sector):
            error = 1
        elif code == 5 and address + length > host.FLASH_SIZE:
            error = 1
        elif (code == 2 and address % host.SECTOR) or (code in (3, 4) and address % host.PAGE):
            error = 2
        elif code in (2, 3) and not armed:
            error = 5
        if code in (2, 3):
            self.key = False
        if error:
            self.end(now, code, address, error)
            return host.OK

        self.busy = True
        self.error = 0
        self.running = (code, buffer, address, length)
        self.poll(now, now + self.erase_timeout, lambda time: self.body(time, code, buffer, address, length))
        return host.OK

    def poll(self, now, limit, then):
        # status register 1 read until WIP clears, one read every 16 bits
        step = spi_time(2, self.divider)
        time = now + step
        while self.flash.busy(time) and time < limit:
            time += step
        if self.flash.busy(time):
            self.schedule(limit, lambda at: self.end(at, self.running[0], self.running[2], 3))
        else:
            self.schedule(time, then)

    def body(self, time, code, buffer, address, length):
        if code == 1:
            self.jedec = self.flash.jedec
            time += spi_time(4, self.divider)
            self.status_register = self.flash.read_status(time) & 0xFF
            time += spi_time(2, self.divider)
            self.schedule(time, lambda at: self.end(at, code, address, 0))
        elif code == 2:
            time += spi_time(1, self.divider)
            self.flash.write_enable(time)
            time += spi_time(4, self.divider)
            self.schedule(time, lambda at: self.erase(at, address))
        elif code == 3:
            time += spi_time(1, self.divider)
            self.flash.write_enable(time)
            time += spi_time(4 + host.PAGE, self.divider)
            self.schedule(time, lambda at: self.program(at, buffer, address))
        elif code == 4:
            time += spi_time(4 + host.PAGE, self.divider)
            self.schedule(time, lambda at: self.read_page(at, buffer, address))
        elif code == 5:
            time += spi_time(4 + length, self.divider)
            self.schedule(time, lambda at: self.crc_done(at, address, length))

    def erase(self, time, address):
        self.flash.sector_erase(address, time)
        self.poll(time, time + self.erase_timeout, lambda at: self.end(at, 2, address, 0))

    def program(self, time, buffer, address):
        self.flash.page_program(address, bytes(self.buffers[buffer]), time)
        self.poll(time, time + self.program_timeout, lambda at: self.compare(at, buffer, address))

    def compare(self, time, buffer, address):
        time += spi_time(4 + host.PAGE, self.divider)
        same = self.flash.read(address, host.PAGE) == bytes(self.buffers[buffer])
        self.status_register = self.flash.read_status(time) & 0xFF
        self.schedule(time, lambda at: self.end(at, 3, address, 0 if same else 4))

    def read_page(self, time, buffer, address):
        self.buffers[buffer][:] = self.flash.read(address, host.PAGE)
        self.end(time, 4, address, 0)

    def crc_done(self, time, address, length):
        self.crc = zlib.crc32(self.flash.read(address, length))
        self.end(time, 5, address, 0)

    def end(self, time, code, address, error):
        self.busy = False
        self.done = True
        self.error = error
        self.running = None
        self.steps = []
        self.events.append((time, host.EVENT_FLASH, code | error << 4 | (address & 0xFFFFFF) << 8))


class Loss:
    """The uplink down from the access with the given index on, for a time in seconds."""

    def __init__(self, access, duration, domain_reset=False, request_lost=True):
        self.access = access
        self.duration = duration
        self.domain_reset = domain_reset
        self.request_lost = request_lost


class Camera:
    """Transport to a camera model: the flash window, VERSION, the uplink and the reboot."""

    def __init__(self, flash=None, window=None, version=0x00010002, latency=10e-6, no_answer=1e-3,
                 losses=(), configuration_time=0.5, golden_version=0x00010002):
        self.flash = flash or NorFlash()
        self.window = window or FlashWindow(self.flash)
        self.version = version
        self.golden_version = golden_version
        self.latency = int(latency * NANOSECONDS)
        self.no_answer = int(no_answer * NANOSECONDS)
        self.configuration_time = int(configuration_time * NANOSECONDS)
        self.losses = sorted(losses, key=lambda loss: loss.access)
        self.time = 0
        self.down_until = 0
        self.accesses = []
        self.received = []
        self.delivered = 0
        self.loaded = None
        self.boots = 0

    # transport
    def now(self):
        return self.time / NANOSECONDS

    def sleep(self, seconds):
        self.advance(self.time + int(round(seconds * NANOSECONDS)))

    def advance(self, time):
        self.time = max(self.time, time)
        self.window.advance(self.time)
        while self.window.reboot_pulses:
            pulse = self.window.reboot_pulses.pop(0)
            self.configure(pulse)

    def configure(self, pulse):
        # the device reloads: the uplink is down until the image or the golden image has loaded
        self.boots += 1
        self.down_until = max(self.down_until, pulse + self.configuration_time)
        self.window.domain_reset(pulse)
        self.drop_events()
        self.loaded = boot(self.flash.memory)
        if self.loaded == "golden":
            self.version = self.golden_version
        elif self.loaded is None:
            self.down_until = float("inf")
        else:
            self.version = self.loaded

    def link_up(self):
        return self.time >= self.down_until

    def drop_events(self):
        self.window.events = []
        self.delivered = 0

    def answer(self, kind, address, value=None):
        index = len(self.accesses)
        self.accesses.append((self.now(), kind, address, value))
        reached = self.link_up()
        acknowledged = reached
        while self.losses and self.losses[0].access == index:
            loss = self.losses.pop(0)
            self.down_until = max(self.down_until, self.time + int(loss.duration * NANOSECONDS))
            if loss.domain_reset:
                self.window.domain_reset(self.time)
                self.drop_events()
            reached = reached and not loss.request_lost
            acknowledged = False

        result = None, None
        if reached:
            if address == host.VERSION and kind == "read":
                result = host.OK, self.version
            elif 0x7000 <= address < 0x8000 and kind == "read":
                result = self.window.read(address, self.time)
            elif 0x7000 <= address < 0x8000:
                result = self.window.write(address, value, self.time), None
            else:
                result = host.ERROR, 0
        if not acknowledged:
            self.advance(self.time + self.no_answer)
            return None, None
        self.advance(self.time + self.latency)
        return result

    def write(self, address, value):
        return self.answer("write", address, value)[0]

    def read(self, address):
        return self.answer("read", address)

    def wait_event(self, code, timeout):
        deadline = self.time + int(round(timeout * NANOSECONDS))
        while True:
            events = self.window.events
            if self.delivered < len(events):
                time, event_code, argument = events[self.delivered]
                arrival = max(time, self.down_until) + self.latency
                if arrival > deadline:
                    self.advance(deadline)
                    return None
                self.advance(arrival)
                if self.window.events is not events:
                    continue
                self.delivered += 1
                if event_code == code:
                    self.received.append((len(self.accesses), argument))
                    return argument
                continue
            steps = self.window.steps
            if not steps or steps[0][0] > deadline:
                self.advance(deadline)
                if self.delivered < len(self.window.events):
                    continue
                return None
            self.advance(steps[0][0])


def boot(memory, golden_base=host.GOLDEN_BASE):
    """What the device loads from the flash: the version of the primary, 'golden', or None."""
    for base in (0, golden_base):
        start = memory.find(bitstream.PREAMBLE, base, base + host.PAGE + 512)
        if start < 0:
            continue
        try:
            parsed = bitstream.parse(memory[base:base + golden_base], keep_frames=False)
        except bitstream.ParseError:
            continue
        if base == 0:
            return ((parsed.usercode >> 8) & 0xFF) << 16 | (parsed.usercode & 0xFF)
        return "golden"
    return None
