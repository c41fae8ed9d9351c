#!/usr/bin/env python3

import argparse
import importlib
import os
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bitstream  # noqa: E402

# acknowledges and events a second, from the rate chapter (the heaviest layout with short
# frames and one link down, within the 90% rule); a command write counts twice, for its
# acknowledge and its event 0x0C
ACCESS_RATE = 14700

# flash window
FLASH_ID = 0x7000
FLASH_STATUS = 0x7004
FLASH_ADDRESS = 0x7008
FLASH_LENGTH = 0x700C
FLASH_COMMAND = 0x7010
FLASH_CRC = 0x7014
FLASH_KEY = 0x7018
FLASH_REBOOT = 0x701C
FLASH_BUFFER = (0x7400, 0x7500)
VERSION = 0x0004

UNLOCK_KEY = 0x55504454
REBOOT_KEY = 0x424F4F54

COMMAND_ID = 1
COMMAND_ERASE = 2
COMMAND_PROGRAM = 3
COMMAND_READ = 4
COMMAND_CRC = 5
COMMAND_NAMES = {1: "ID", 2: "erase", 3: "program", 4: "read", 5: "CRC"}

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_REFUSED = 1 << 3
STATUS_REBOOT_PENDING = 1 << 4

ERRORS = {0: "none", 1: "refused address", 2: "misaligned address", 3: "flash time-out",
          4: "compare mismatch", 5: "no key", 6: "unknown command"}

EVENT_FLASH = 0x0C

# acknowledge statuses
OK = 0
ERROR = 1
IN_RESET = 2
TIMEOUT = 3
ACKNOWLEDGES = {0: "OK", 1: "ERROR", 2: "IN_RESET", 3: "TIMEOUT", 4: "BAD_WINDOW", 5: "BAD_MESSAGE"}

# flash layout
PAGE = 256
SECTOR = 0x10000
GOLDEN_BASE = 0x800000
JUMP_SECTOR = 0xFF0000
FLASH_SIZE = 0x1000000

# image identity
IDCODE = 0x41113043
PRODUCT = 0x4358
OLDEST_RELEASE = (1, 2)

# waits in seconds; the erase and program limits are the controller's time-outs with margin
PROGRAM_WAIT = 0.05
ERASE_WAIT = 3.0
SHORT_WAIT = 0.01
POLL_INTERVAL = 0.01
CONTROLLER_LIMIT = 6.0
RESUME_WAIT = 0.5
RESUME_LIMIT = 120.0
CONFIGURATION_LIMIT = 30.0
SETTLE_WAIT = 0.2


class ImageRefused(Exception):
    pass


class UpdateFailed(Exception):
    pass


class LinkLost(Exception):
    """An access with no acknowledge or a transport error; the host resumes after it."""


class Refused(Exception):
    pass


class Image:
    def __init__(self, data, parsed):
        self.data = bytes(data)
        self.parsed = parsed
        self.release = ((parsed.usercode >> 8) & 0xFF, parsed.usercode & 0xFF)
        self.version = (self.release[0] << 16) | self.release[1]


def check_image(data):
    try:
        parsed = bitstream.parse(data, keep_frames=False)
    except bitstream.ParseError as error:
        raise ImageRefused("the bitstream cannot be parsed: %s" % error)
    if parsed.idcode != IDCODE:
        raise ImageRefused("IDCODE 0x%08x is not the LFE5U-85F (0x%08x)" % (parsed.idcode, IDCODE))
    if parsed.usercode is None:
        raise ImageRefused("the bitstream has no USERCODE")
    if parsed.usercode >> 16 != PRODUCT:
        raise ImageRefused("USERCODE 0x%08x has product code 0x%04x, not 0x%04x"
                           % (parsed.usercode, parsed.usercode >> 16, PRODUCT))
    release = ((parsed.usercode >> 8) & 0xFF, parsed.usercode & 0xFF)
    if release < OLDEST_RELEASE:
        raise ImageRefused("release %d.%d is older than %d.%d, which has no flash window"
                           % (release + OLDEST_RELEASE))
    if parsed.master_spi_port:
        raise ImageRefused("the bitstream keeps the master SPI port (SYSCONFIG MASTER_SPI_PORT=ENABLE)")
    if len(data) > GOLDEN_BASE:
        raise ImageRefused("the image is %d bytes, more than the %d below the golden image"
                           % (len(data), GOLDEN_BASE))
    if data.find(bitstream.PREAMBLE) >= PAGE:
        raise ImageRefused("the preamble is not in the first page")
    return Image(data, parsed)


class Update:
    """The register sequence of a field update, run through a transport.

    A transport has write(address, value) -> status, read(address) -> (status, value),
    wait_event(code, timeout) -> argument or None, now() and sleep(seconds). A status of
    None, or a LinkLost or OSError raised by the transport, is an access with no acknowledge.
    """

    def __init__(self, transport, image, log=None, access_rate=ACCESS_RATE, resume_limit=20,
                 jedec_ids=None):
        self.transport = transport
        self.image = image if isinstance(image, Image) else check_image(image)
        self.data = self.image.data
        self.log = log or (lambda text: None)
        self.interval = 1.0 / access_rate
        self.resume_limit = resume_limit
        self.jedec_ids = jedec_ids
        self.next_access = None
        self.accesses = 0
        self.resumes = 0

        self.page_count = (len(self.data) + PAGE - 1) // PAGE
        self.sector_count = (len(self.data) + SECTOR - 1) // SECTOR
        self.identified = False
        self.erased = set()
        self.written = set()
        self.in_flight = None
        self.rest_checked = False
        self.whole_checked = False
        self.reboot_sent = False
        self.rebooted = False
        self.version = None

    # register access
    def pace(self, packets=1):
        now = self.transport.now()
        if self.next_access is not None and now < self.next_access:
            self.transport.sleep(self.next_access - now)
            now = self.transport.now()
        self.next_access = now + packets * self.interval
        self.accesses += 1

    def access(self, address, value=None):
        self.pace(2 if address == FLASH_COMMAND and value is not None else 1)
        try:
            if value is None:
                status, data = self.transport.read(address)
            else:
                status, data = self.transport.write(address, value), None
        except OSError as error:
            raise LinkLost("transport error at 0x%04x: %s" % (address, error))
        if status is None:
            raise LinkLost("no acknowledge for 0x%04x" % address)
        if status not in (OK, ERROR):
            raise LinkLost("acknowledge %s for 0x%04x" % (ACKNOWLEDGES.get(status, status), address))
        return status, data

    def write(self, address, value):
        status, _ = self.access(address, value)
        if status != OK:
            raise UpdateFailed("write of 0x%08x to 0x%04x ended with ERROR" % (value, address))

    def read(self, address):
        status, data = self.access(address)
        if status != OK:
            raise UpdateFailed("read of 0x%04x ended with ERROR" % address)
        return data

    # commands
    def start(self, code, address, buffer=0, length=None, key=False):
        self.write(FLASH_ADDRESS, address)
        if length is not None:
            self.write(FLASH_LENGTH, length)
        if key:
            self.write(FLASH_KEY, UNLOCK_KEY)
        status, _ = self.access(FLASH_COMMAND, code | buffer << 4)
        if status != OK:
            raise Refused("%s command at 0x%06x refused" % (COMMAND_NAMES[code], address))

    def finish(self, code, address, wait):
        remaining = wait
        begin = self.transport.now()
        while remaining > 0:
            argument = self.transport.wait_event(EVENT_FLASH, remaining)
            if argument is None:
                break
            if argument & 7 == code and argument >> 8 == address:
                self.check_error(code, address, (argument >> 4) & 0xF)
                return
            self.log("event 0x0c 0x%08x is not for this command, ignored" % argument)
            remaining = wait - (self.transport.now() - begin)

        # no event: the status register tells how the command ended
        status = self.wait_idle()
        if not status & STATUS_DONE or (status >> 12) & 7 != code:
            raise LinkLost("no event and FLASH_STATUS 0x%08x does not show the %s command"
                           % (status, COMMAND_NAMES[code]))
        self.check_error(code, address, (status >> 8) & 0xF)

    def check_error(self, code, address, error):
        if error:
            raise UpdateFailed("%s command at 0x%06x ended with error %d (%s)"
                               % (COMMAND_NAMES[code], address, error, ERRORS.get(error, "?")))

    def wait_idle(self):
        deadline = self.transport.now() + CONTROLLER_LIMIT
        while True:
            status = self.read(FLASH_STATUS)
            if not status & STATUS_BUSY:
                return status
            if self.transport.now() > deadline:
                raise UpdateFailed("the flash controller stayed busy for %.1f s" % CONTROLLER_LIMIT)
            self.transport.sleep(POLL_INTERVAL)

    def command(self, code, address, buffer=0, length=None, key=False, wait=SHORT_WAIT):
        self.start(code, address, buffer, length, key)
        self.finish(code, address, wait)

    # steps
    def identify(self):
        self.command(COMMAND_ID, 0)
        jedec = self.read(FLASH_ID) & 0xFFFFFF
        status = self.read(FLASH_STATUS)
        self.log("flash JEDEC ID 0x%06x, status register 1 0x%02x" % (jedec, (status >> 16) & 0xFF))
        if self.jedec_ids is not None:
            if jedec not in self.jedec_ids:
                raise UpdateFailed("flash JEDEC ID 0x%06x is not one of the expected parts" % jedec)
        elif jedec >> 16 in (0x00, 0xFF) or 1 << (jedec & 0xFF) != FLASH_SIZE:
            raise UpdateFailed("flash JEDEC ID 0x%06x is not a 128 Mbit part" % jedec)
        self.identified = True

    def fill(self, buffer, page):
        chunk = self.data[page * PAGE:(page + 1) * PAGE].ljust(PAGE, b"\xff")
        for word in range(PAGE // 4):
            self.write(FLASH_BUFFER[buffer] + 4 * word, int.from_bytes(chunk[4 * word:4 * word + 4], "big"))

    def program(self, pages):
        buffer = 0
        if pages:
            self.fill(buffer, pages[0])
        for index, page in enumerate(pages):
            self.in_flight = page
            self.start(COMMAND_PROGRAM, page * PAGE, buffer, key=True)
            if index + 1 < len(pages):
                self.fill(buffer ^ 1, pages[index + 1])
            self.finish(COMMAND_PROGRAM, page * PAGE, PROGRAM_WAIT)
            self.written.add(page)
            self.in_flight = None
            buffer ^= 1
            if len(self.written) % 1024 == 0:
                self.log("%d of %d pages programmed" % (len(self.written), self.page_count))

    def check_crc(self, address, length):
        wait = SHORT_WAIT + length * 64 / 125e6
        self.command(COMMAND_CRC, address, length=length, wait=wait)
        crc = self.read(FLASH_CRC)
        expected = zlib.crc32(self.data[address:address + length])
        if crc != expected:
            raise UpdateFailed("CRC-32 of 0x%06x bytes from 0x%06x is 0x%08x, the image gives 0x%08x"
                               % (length, address, crc, expected))
        self.log("CRC-32 of %d bytes from 0x%06x is 0x%08x as expected" % (length, address, crc))

    def reboot(self):
        self.reboot_sent = True
        status, _ = self.access(FLASH_REBOOT, REBOOT_KEY)
        if status != OK:
            raise Refused("reboot refused")
        self.rebooted = True

    def await_version(self):
        self.transport.sleep(SETTLE_WAIT)
        deadline = self.transport.now() + CONFIGURATION_LIMIT
        while True:
            try:
                version = self.read(VERSION)
                break
            except LinkLost:
                if self.transport.now() > deadline:
                    raise UpdateFailed("no answer %.0f s after the reboot" % CONFIGURATION_LIMIT)
                self.transport.sleep(RESUME_WAIT)
        self.version = version
        if version != self.image.version:
            raise UpdateFailed("the camera came back with VERSION 0x%08x, the image is 0x%08x; "
                               "the golden image may have loaded" % (version, self.image.version))
        self.log("camera runs VERSION 0x%08x" % version)
        return version

    def sequence(self):
        if not self.identified:
            self.identify()

        for sector in range(self.sector_count):
            if sector not in self.erased:
                self.command(COMMAND_ERASE, sector * SECTOR, key=True, wait=ERASE_WAIT)
                self.erased.add(sector)
                self.log("sector 0x%06x erased" % (sector * SECTOR))

        body = range(1, self.page_count)
        self.program([page for page in body if page not in self.written])

        if not self.rest_checked:
            self.check_crc(PAGE, len(self.data) - PAGE)
            self.rest_checked = True

        if 0 not in self.written:
            self.program([0])

        if not self.whole_checked:
            self.check_crc(0, len(self.data))
            self.whole_checked = True

        if not self.rebooted:
            self.reboot()
        return self.await_version()

    def run(self):
        self.log("image release %d.%d, %d bytes, %d pages, %d sectors"
                 % (self.image.release + (len(self.data), self.page_count, self.sector_count)))
        interrupted = False
        while True:
            try:
                if interrupted:
                    self.resume()
                    interrupted = False
                return self.sequence()
            except (LinkLost, Refused) as interruption:
                self.resumes += 1
                self.log("interrupted: %s" % interruption)
                if self.resumes > self.resume_limit:
                    raise UpdateFailed("more than %d interruptions" % self.resume_limit)
                interrupted = True

    # resume after an uplink loss
    def resume(self):
        deadline = self.transport.now() + RESUME_LIMIT
        while True:
            self.transport.sleep(RESUME_WAIT)
            try:
                status = self.read(FLASH_STATUS)
                break
            except LinkLost:
                if self.transport.now() > deadline:
                    raise UpdateFailed("the uplink did not come back within %.0f s" % RESUME_LIMIT)
        self.log("resumed, FLASH_STATUS 0x%08x" % status)

        if self.reboot_sent:
            if status & STATUS_REBOOT_PENDING or self.read(VERSION) == self.image.version:
                self.rebooted = True
            return
        if status & STATUS_REBOOT_PENDING:
            raise UpdateFailed("a reboot is pending that this host did not ask for")
        self.wait_idle()
        self.verify()

    def verify(self):
        done = sorted(page for page in self.written if page != 0)
        if done:
            end = min((done[-1] + 1) * PAGE, len(self.data))
            if not self.crc_matches(PAGE, end - PAGE):
                self.log("pages 1 to %d do not match, the update starts again from the erase" % done[-1])
                self.restart()
                return
        if 0 in self.written and not self.crc_matches(0, len(self.data)):
            self.log("the whole image does not match, the update starts again from the erase")
            self.restart()
            return

        page = self.in_flight
        if page is None:
            return
        self.command(COMMAND_READ, page * PAGE, 0)
        chunk = self.data[page * PAGE:(page + 1) * PAGE].ljust(PAGE, b"\xff")
        flash = b"".join(self.read(FLASH_BUFFER[0] + 4 * word).to_bytes(4, "big") for word in range(PAGE // 4))
        if flash == chunk:
            self.written.add(page)
            self.in_flight = None
            self.log("page 0x%06x was programmed before the loss" % (page * PAGE))
        elif all(have & want == want for have, want in zip(flash, chunk)):
            self.log("page 0x%06x is partly programmed and is programmed again" % (page * PAGE))
        else:
            self.log("page 0x%06x holds bits that a program cannot set, the update starts again" % (page * PAGE))
            self.restart()

    def crc_matches(self, address, length):
        self.command(COMMAND_CRC, address, length=length, wait=SHORT_WAIT + length * 64 / 125e6)
        return self.read(FLASH_CRC) == zlib.crc32(self.data[address:address + length])

    def restart(self):
        self.erased.clear()
        self.written.clear()
        self.in_flight = None
        self.rest_checked = False
        self.whole_checked = False


def load_transport(name, argument):
    module_name, _, class_name = name.partition(":")
    module = importlib.import_module(module_name)
    return getattr(module, class_name or "Transport")(argument)


def main():
    parser = argparse.ArgumentParser(description="field update of the camera's primary image")
    parser.add_argument("image", help="release bitstream as ecppack writes it")
    parser.add_argument("--check", action="store_true", help="check the image only")
    parser.add_argument("--transport", help="MODULE:CLASS of the transport, constructed with --connect")
    parser.add_argument("--connect", default="", help="argument given to the transport")
    parser.add_argument("--rate", type=float, default=ACCESS_RATE, help="acknowledges and events a second")
    arguments = parser.parse_args()

    data = open(arguments.image, "rb").read()
    try:
        image = check_image(data)
    except ImageRefused as refusal:
        print("REFUSED: %s" % refusal)
        return 2
    print("image: IDCODE 0x%08x, USERCODE 0x%08x (release %d.%d), %s, %d bytes"
          % ((image.parsed.idcode, image.parsed.usercode) + image.release
             + ("compressed" if image.parsed.compressed else "uncompressed", len(data))))
    if arguments.check:
        return 0
    if not arguments.transport:
        parser.error("give --transport or --check")

    transport = load_transport(arguments.transport, arguments.connect)
    update = Update(transport, image, log=print, access_rate=arguments.rate)
    try:
        update.run()
    except UpdateFailed as failure:
        print("FAILED: %s" % failure)
        return 1
    print("updated: %d accesses, %d resumes, %.3f s" % (update.accesses, update.resumes, transport.now()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
