#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bitstream  # noqa: E402
from camera_update import FLASH_SIZE, GOLDEN_BASE, JUMP_SECTOR  # noqa: E402

JUMP_BASE = FLASH_SIZE - 256
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def erased(flash, start, end):
    return flash[start:end].count(0xFF) == end - start


def first_data(flash, start, end):
    for position in range(start, end, 4096):
        chunk = flash[position:min(position + 4096, end)]
        if chunk.count(0xFF) != len(chunk):
            return position + next(index for index, byte in enumerate(chunk) if byte != 0xFF)
    return None


def image_start(flash, start, end):
    # back up from the first byte that is not 0xff to the header (ff 00) or the preamble (ff ff bd b3)
    position = first_data(flash, start, end)
    if position is None:
        return None
    if flash[position] == 0x00 and position > 0 and bitstream.PREAMBLE in flash[position:position + 512]:
        return position - 1
    if flash[position:position + 2] == bitstream.PREAMBLE[2:] and position >= start + 2:
        return position - 2
    return position


def check(flash, primary, golden):
    failures = []
    # a shorter file leaves the rest of the flash erased
    if len(flash) > FLASH_SIZE:
        failures.append("flash image is %d bytes, more than the %d of the flash" % (len(flash), FLASH_SIZE))
    flash = flash.ljust(FLASH_SIZE, b"\xff")

    # primary, the release bitstream as packed at address 0
    if flash[:len(primary)] != primary:
        start = image_start(flash, 0, GOLDEN_BASE)
        detail = "no data below the golden base" if start is None else "data begins at 0x%06x" % start
        failures.append("the primary at 0x000000 is not the release bitstream as packed (%s)" % detail)
        try:
            found = bitstream.parse(flash[:GOLDEN_BASE], start=start or 0)
            given = bitstream.parse(primary)
            if found.frames != given.frames:
                failures.append("the primary in the flash image has other configuration frames, BOOTADDR 0x%06x"
                                % found.boot_address)
            if found.control != given.control:
                failures.append("the primary in the flash image sets control register 0 to 0x%08x, not 0x%08x"
                                % (found.control, given.control))
            primary_end = found.end
        except (bitstream.ParseError, TypeError) as error:
            failures.append("no bitstream below the golden base: %s" % error)
            primary_end = len(primary)
    else:
        primary_end = len(primary)
    if primary_end > GOLDEN_BASE:
        failures.append("the primary ends at 0x%06x, above the golden base" % primary_end)
    elif not erased(flash, primary_end, GOLDEN_BASE):
        failures.append("data at 0x%06x between the primary and the golden image"
                        % image_start(flash, primary_end, GOLDEN_BASE))

    # golden image at the golden base, the configuration of the given golden bitstream
    golden_end = GOLDEN_BASE
    if flash[GOLDEN_BASE:GOLDEN_BASE + 2] != b"\xff\x00" and flash[GOLDEN_BASE:GOLDEN_BASE + 4] != bitstream.PREAMBLE:
        start = image_start(flash, GOLDEN_BASE, JUMP_SECTOR)
        failures.append("no bitstream begins at the golden base 0x%06x (%s)"
                        % (GOLDEN_BASE, "nothing there" if start is None else "data begins at 0x%06x" % start))
    try:
        start = image_start(flash, GOLDEN_BASE, JUMP_SECTOR)
        found = bitstream.parse(flash[GOLDEN_BASE:JUMP_SECTOR], start=0 if start is None else start - GOLDEN_BASE)
        given = bitstream.parse(golden)
        golden_end = GOLDEN_BASE + found.end
        if (found.idcode, found.usercode, found.frames) != (given.idcode, given.usercode, given.frames):
            failures.append("the golden image differs from the golden bitstream")
        if found.boot_address != 0:
            failures.append("the golden image has BOOTADDR 0x%06x, so PROGRAMN would not load the primary"
                            % found.boot_address)
    except bitstream.ParseError as error:
        failures.append("no golden image below the jump sector: %s" % error)
    if not erased(flash, golden_end, JUMP_BASE):
        failures.append("data at 0x%06x between the golden image and the jump command"
                        % image_start(flash, golden_end, JUMP_BASE))

    # dual-boot jump command in the last 256 bytes
    try:
        address = bitstream.parse_jump(flash[JUMP_BASE:], 0)
        if address != GOLDEN_BASE:
            failures.append("the jump command points at 0x%06x, not the golden base" % address)
    except bitstream.ParseError as error:
        failures.append("no jump command at 0x%06x: %s" % (JUMP_BASE, error))
    return failures


def report(flash, primary, golden):
    failures = check(flash, primary, golden)
    for failure in failures:
        print("FAIL: %s" % failure)
    if not failures:
        print("PASS: primary as packed at 0x000000, golden image at 0x%06x, jump command at 0x%06x to it"
              % (GOLDEN_BASE, JUMP_BASE))
    return failures


def jump_command(address):
    # Dual-boot jump: a preamble, control register 0 cleared, then JUMP with the
    # SPI read opcode (0x03) and the 24-bit address. These are the bytes that
    # ecpmulti writes in its last 256, which the self-test compares.
    command = b"\xff" * 16 + bitstream.PREAMBLE + b"\xff" * 4
    command += bytes([bitstream.LSC_PROG_CNTRL0, 0, 0, 0, 0, 0, 0, 0])
    command += bytes([bitstream.JUMP, 0, 0, 0, 0x03]) + address.to_bytes(3, "big")
    return command.ljust(256, b"\xff")


def layout(primary, golden):
    if len(primary) > GOLDEN_BASE or GOLDEN_BASE + len(golden) > JUMP_SECTOR:
        raise ValueError("the primary or the golden image does not fit its region of the flash")
    flash = bytearray(b"\xff") * FLASH_SIZE
    flash[:len(primary)] = primary
    flash[GOLDEN_BASE:GOLDEN_BASE + len(golden)] = golden
    flash[JUMP_BASE:] = jump_command(GOLDEN_BASE)
    return bytes(flash)


def assemble(primary, golden, output):
    with open(output, "wb") as image:
        image.write(layout(open(primary, "rb").read(), open(golden, "rb").read()))


def assemble_ecpmulti(primary, golden, output):
    # the golden image only comes with a second input, which ecpmulti places after it
    command = ["ecpmulti", "--input", primary, "--input", golden, "--address", "0xC00000",
               "--golden", golden, "--goldenaddr", "0x%06x" % GOLDEN_BASE, "--flashsize", "128", output]
    with open(output + ".log", "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=log)


def self_test(work):
    os.makedirs(work, exist_ok=True)
    names = {}
    for name, config, usercode in (("primary", "host_image_b.config", 0x43580103),
                                   ("golden", "host_image_a.config", 0x43580102)):
        names[name] = os.path.join(work, name + ".bit")
        subprocess.run(["ecppack", "--compress", "--usercode", str(usercode),
                        os.path.join(ROOT, "tests", "cases", config), names[name]], check=True,
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    primary = open(names["primary"], "rb").read()
    golden = open(names["golden"], "rb").read()
    assembled = os.path.join(work, "ecpmulti.bin")
    assemble_ecpmulti(names["primary"], names["golden"], assembled)
    multi = open(assembled, "rb").read().ljust(FLASH_SIZE, b"\xff")

    # our jump command must be the one that the Trellis assembler writes
    status = 0
    if jump_command(GOLDEN_BASE) != multi[JUMP_BASE:]:
        print("self-test: the jump command differs from ecpmulti's: %s against %s"
              % (jump_command(GOLDEN_BASE)[:48].hex(), multi[JUMP_BASE:JUMP_BASE + 48].hex()))
        status = 1
    else:
        print("self-test: the jump command equals the last 256 bytes that ecpmulti writes")

    right = bytearray(layout(primary, golden))

    moved = bytearray(b"\xff") * FLASH_SIZE
    moved[:len(primary)] = primary
    moved[GOLDEN_BASE + 0x10000:GOLDEN_BASE + 0x10000 + len(golden)] = golden
    moved[JUMP_BASE:] = right[JUMP_BASE:]

    wrong_jump = bytearray(right)
    jump = wrong_jump.find(bytes([bitstream.JUMP]), JUMP_BASE)
    wrong_jump[jump + 5] = 0x90

    swapped = bytearray(right)
    swapped[:len(golden)] = golden
    swapped[GOLDEN_BASE:GOLDEN_BASE + len(primary)] = primary

    stray = bytearray(right)
    stray[0xC00000:0xC00004] = b"\x00\x01\x02\x03"

    cases = [
        ("right layout", right, None),
        ("ecpmulti layout", multi, "the primary at 0x000000 is not the release bitstream as packed"),
        ("golden moved", moved, "no bitstream begins at the golden base"),
        ("jump elsewhere", wrong_jump, "the jump command points at 0x900000"),
        ("images swapped", swapped, "the primary at 0x000000 is not the release bitstream as packed"),
        ("stray data", stray, "data at 0xc00000 between the golden image and the jump command"),
    ]
    for name, flash, expected in cases:
        failures = check(bytes(flash), primary, golden)
        if expected is None and failures:
            print("self-test: %s refused: %s" % (name, "; ".join(failures)))
            status = 1
        elif expected is not None and not any(expected in failure for failure in failures):
            print("self-test: %s not caught as expected (%s)" % (name, "; ".join(failures) or "passed"))
            status = 1
        else:
            print("self-test: %s %s" % (name, "passes" if expected is None else "caught: " + "; ".join(failures)))
    return status


def main():
    parser = argparse.ArgumentParser(description="layout of the production flash image")
    parser.add_argument("--self-test", metavar="WORK")
    parser.add_argument("--assemble", action="store_true", help="assemble the image first")
    parser.add_argument("--primary")
    parser.add_argument("--golden")
    parser.add_argument("image", nargs="?")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.self_test)
    if not (arguments.primary and arguments.golden and arguments.image):
        parser.error("give --primary, --golden and the flash image")
    if arguments.assemble:
        assemble(arguments.primary, arguments.golden, arguments.image)
    flash = open(arguments.image, "rb").read()
    failures = report(flash, open(arguments.primary, "rb").read(), open(arguments.golden, "rb").read())
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
