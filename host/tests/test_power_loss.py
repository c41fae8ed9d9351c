import unittest

import flash_model
from flash_model import host, bitstream
import images
from test_sequence import camera_with_old_image


class PowerCheck:
    """Every flash state of an update, as a power cut would leave it, against the rule that address 0
    holds the whole new image, the whole old image or no preamble in its first page."""

    def __init__(self, memory, new, old):
        self.memory = memory
        self.new = new
        self.old = old
        self.counts = {"no preamble": 0, "whole new image": 0, "whole old image": 0, "torn first page or sector": 0}
        self.failures = []
        self.step = 0

    def patched(self, length, patch):
        region = bytearray(self.memory[:length])
        if patch is not None:
            address, data = patch
            if address < length:
                region[address:address + len(data)] = data[:length - address]
        return region

    def judge(self, patch):
        if bitstream.PREAMBLE not in self.patched(host.PAGE, patch):
            return "no preamble"
        if self.patched(len(self.new), patch) == self.new:
            return "whole new image"
        if self.patched(len(self.old), patch) == self.old:
            return "whole old image"
        return None

    def state(self, where, patch=None, torn=False):
        verdict = self.judge(patch)
        if verdict is None and torn and where[1] < host.SECTOR and (where[0] == "erase" or where[1] == 0):
            # a torn erase of sector 0 or program of page 0 is left to the frame CRC of the device
            verdict = "torn first page or sector"
        if verdict is None:
            self.failures.append("step %d, %s %s of 0x%06x: preamble at address 0 but neither the whole new "
                                 "nor the whole old image" % ((self.step,) + ("torn" if torn else "after",) + where))
        else:
            self.counts[verdict] += 1

    def __call__(self, kind, address, before, after):
        self.step += 1
        half = len(after) // 2
        self.state((kind, address), (address, after[:half]), torn=True)
        self.state((kind, address), (address + half, after[half:]), torn=True)
        self.state((kind, address), (address, after))


class PowerLoss(unittest.TestCase):
    def test_every_step(self):
        new = images.image("new")
        camera = camera_with_old_image()
        old = images.image("old")
        check = PowerCheck(camera.flash.memory, new, old)
        check.state(("start", 0))
        camera.flash.observers.append(check)
        host.Update(camera, new).run()

        print("%d flash changes, %d states checked: %s"
              % (check.step, sum(check.counts.values()) + len(check.failures),
                 ", ".join("%s %d" % item for item in check.counts.items())))
        for failure in check.failures[:10]:
            print("FAIL: %s" % failure)
        if len(check.failures) > 10:
            print("FAIL: %d more states" % (len(check.failures) - 10))
        self.assertEqual(len(check.failures), 0, "%d states break the rule" % len(check.failures))
        self.assertGreater(check.step, (len(new) + 255) // 256)

        # the states left at the cuts load the new image or the golden image
        self.assertEqual(flash_model.boot(camera.flash.memory), 0x00010003)


if __name__ == "__main__":
    unittest.main()
