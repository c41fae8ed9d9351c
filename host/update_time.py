#!/usr/bin/env python3

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import camera_update as host  # noqa: E402
import sim_transport  # noqa: E402


def read_dump(path, length):
    data = bytearray()
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            data.extend(int(word, 16) for word in line.split() if not word.startswith("@"))
            if len(data) >= length:
                break
    return bytes(data[:length])


def main():
    parser = argparse.ArgumentParser(description="whole-image update through the flash update testbench")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--timing", default="typical", choices=("typical", "maximum", "short"))
    parser.add_argument("--limit", type=float, help="seconds that the write, compare and CRC may take")
    parser.add_argument("--work", required=True)
    parser.add_argument("image")
    arguments = parser.parse_args()

    image = host.check_image(open(arguments.image, "rb").read())
    os.makedirs(arguments.work, exist_ok=True)
    dump = os.path.join(arguments.work, "flash_%s.hex" % arguments.timing)
    command = "%s +flash_timing=%s +version=%x +dump=%s" % (arguments.testbench, arguments.timing, image.version, dump)
    transport = sim_transport.Transport(command)
    marks = {}

    def log(text):
        print("%12.6f s  %s" % (transport.now(), text), flush=True)
        if text.startswith("CRC-32 of %d bytes from 0x000000" % len(image.data)):
            marks["checked"] = transport.now()

    update = host.Update(transport, image, log=log)
    begin = time.time()
    failure = None
    try:
        update.run()
    except host.UpdateFailed as error:
        failure = str(error)
    finished = transport.now()
    status = transport.close()
    wall = time.time() - begin

    problems = []
    if failure:
        problems.append("update failed: %s" % failure)
    if status != 0:
        problems.append("testbench exit status %d" % status)
    if os.path.exists(dump) and read_dump(dump, len(image.data)) != image.data:
        problems.append("the flash does not hold the image after the update")
    elif not os.path.exists(dump):
        problems.append("no flash dump")
    checked = marks.get("checked")
    if checked is None:
        problems.append("the CRC of the whole image was not reached")
    elif arguments.limit is not None and checked > arguments.limit:
        problems.append("written, compared and CRC-checked in %.2f s, above %.0f s" % (checked, arguments.limit))

    print("%s flash times: %d bytes, %d pages, %d sectors, %d accesses, %d resumes" % (
        arguments.timing, len(image.data), update.page_count, update.sector_count, update.accesses, update.resumes))
    if checked is not None:
        print("%s flash times: written, compared and CRC-checked in %.3f s simulated, rebooted and VERSION read "
              "at %.3f s; %.0f s of wall time" % (arguments.timing, checked, finished, wall))
    for problem in problems:
        print("FAIL: %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
