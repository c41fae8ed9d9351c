import bisect
import unittest

import flash_model
from flash_model import host
import images


def camera_with_old_image(**options):
    camera = flash_model.Camera(**options)
    old = images.image("old")
    golden = images.image("golden")
    camera.flash.memory[0:len(old)] = old
    camera.flash.memory[host.GOLDEN_BASE:host.GOLDEN_BASE + len(golden)] = golden
    return camera


def run_update(camera, data, **options):
    messages = []
    update = host.Update(camera, data, log=messages.append, **options)
    update.run()
    return update, messages


class Sequence(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.data = images.image("new")
        cls.camera = camera_with_old_image()
        cls.update, _ = run_update(cls.camera, cls.data)
        pages = (len(cls.data) + 255) // 256
        print("update of %d bytes (%d pages): %d accesses, %.3f s simulated at typical flash times"
              % (len(cls.data), pages, cls.update.accesses, cls.camera.now()))

    def test_result(self):
        self.assertEqual(bytes(self.camera.flash.memory[:len(self.data)]), self.data)
        self.assertEqual(self.camera.boots, 1)
        self.assertEqual(self.camera.version, 0x00010003)
        self.assertEqual(self.update.resumes, 0)

    def test_command_order(self):
        commands = [(code, address, length) for _, code, address, length, _ in self.camera.window.commands]
        pages = (len(self.data) + 255) // 256
        sectors = (len(self.data) + 0xFFFF) // 0x10000
        expected = [(1, 0, None)]
        expected += [(2, sector * 0x10000, None) for sector in range(sectors)]
        expected += [(3, page * 256, None) for page in range(1, pages)]
        expected += [(5, 256, len(self.data) - 256), (3, 0, None), (5, 0, len(self.data))]
        self.assertEqual(len(commands), len(expected))
        for index, (have, want) in enumerate(zip(commands, expected)):
            if want[2] is None:
                have = have[:2] + (None,)
            self.assertEqual(have, want, "command %d" % index)

    def test_buffers_alternate(self):
        buffers = [buffer for _, code, _, _, buffer in self.camera.window.commands if code == 3]
        self.assertEqual(buffers[:-1], [index % 2 for index in range(len(buffers) - 1)])

    def test_key_before_each_erase_and_program(self):
        accesses = self.camera.accesses
        for index, (_, kind, address, value) in enumerate(accesses):
            if kind == "write" and address == host.FLASH_COMMAND and value & 7 in (2, 3):
                self.assertEqual(accesses[index - 1][1:], ("write", host.FLASH_KEY, host.UNLOCK_KEY))

    def test_each_command_ends_before_the_next(self):
        # every command write was acknowledged OK, so none came while another ran
        for _, kind, address, value in self.camera.accesses:
            if kind == "write" and address == host.FLASH_COMMAND:
                self.assertIn(value & 7, (1, 2, 3, 5))
        self.assertEqual(self.update.resumes, 0)
        self.assertFalse(self.camera.window.refused)

        # and the event of each command, with error 0, came before the next command write
        writes = [index for index, (_, kind, address, _) in enumerate(self.camera.accesses)
                  if kind == "write" and address in (host.FLASH_COMMAND, host.FLASH_REBOOT)]
        commands = self.camera.window.commands
        self.assertEqual(len(writes), len(commands) + 1)
        for number, (_, code, address, _, _) in enumerate(commands):
            arguments = [argument for index, argument in self.camera.received
                         if writes[number] < index <= writes[number + 1]]
            self.assertEqual(arguments, [code | address << 8], "command %d" % number)

    def test_reboot_last(self):
        writes = [(address, value) for _, kind, address, value in self.camera.accesses if kind == "write"]
        reboot = writes.index((host.FLASH_REBOOT, host.REBOOT_KEY))
        self.assertEqual(reboot, len(writes) - 1)
        self.assertEqual(self.camera.accesses[-1][1:3], ("read", host.VERSION))

    def test_rate(self):
        # a command write brings an acknowledge and an event 0x0C, so it counts twice
        times = [access[0] for access in self.camera.accesses]
        weights = [2 if access[1:3] == ("write", host.FLASH_COMMAND) else 1 for access in self.camera.accesses]
        interval = 1.0 / host.ACCESS_RATE
        gaps = [(later - earlier) / weight
                for earlier, later, weight in zip(times, times[1:], weights)]
        self.assertGreaterEqual(min(gaps), interval - 1e-9)
        # the event of a command takes the second of its two slots
        packets = sorted(time + slot * interval for time, weight in zip(times, weights) for slot in range(weight))
        busiest = max(bisect.bisect_left(packets, start + 1.0 - interval / 2) - index for index, start in enumerate(packets))
        self.assertLessEqual(busiest, host.ACCESS_RATE)
        print("shortest gap %.2f us a packet against %.2f us, busiest second %d acknowledges and events"
              % (min(gaps) * 1e6, interval * 1e6, busiest))

    def test_lower_rate_kept(self):
        camera = camera_with_old_image()
        update, _ = run_update(camera, self.data, access_rate=5000)
        times = [access[0] for access in camera.accesses]
        self.assertGreaterEqual(min(later - earlier for earlier, later in zip(times, times[1:])), 1 / 5000 - 1e-9)
        self.assertGreater(camera.now(), update.accesses / 5000)


class Failures(unittest.TestCase):
    def test_wrong_flash(self):
        camera = camera_with_old_image(flash=flash_model.NorFlash(jedec=0xEF4017))
        before = bytes(camera.flash.memory[:0x100000])
        with self.assertRaises(host.UpdateFailed) as failure:
            run_update(camera, images.image("new"))
        self.assertIn("not a 128 Mbit part", str(failure.exception))
        self.assertEqual(bytes(camera.flash.memory[:0x100000]), before)
        self.assertFalse(any(code == 2 for _, code, _, _, _ in camera.window.commands))

    def test_compare_mismatch_leaves_no_preamble(self):
        # a flash that ignores the erase of sector 2: the program compare fails there
        flash = flash_model.NorFlash()
        erase = flash.sector_erase

        def stuck(address, now):
            if address == 0x20000:
                flash.status &= ~flash_model.STATUS_WEL
                return
            erase(address, now)
        flash.sector_erase = stuck
        camera = camera_with_old_image(flash=flash)
        camera.flash.memory[0x20000:0x30000] = bytes(0x10000)
        with self.assertRaises(host.UpdateFailed) as failure:
            run_update(camera, images.image("new"))
        self.assertIn("error 4 (compare mismatch)", str(failure.exception))
        self.assertEqual(camera.flash.memory.find(b"\xff\xff\xbd\xb3", 0, 256), -1)
        self.assertEqual(camera.boots, 0)


class Resume(unittest.TestCase):
    """The uplink lost at several points of the sequence; the update must still end with the new image."""

    @classmethod
    def setUpClass(cls):
        cls.data = images.image("new")
        reference = camera_with_old_image()
        run_update(reference, cls.data)
        cls.accesses = reference.accesses
        cls.window_commands = reference.window.commands

    def access_of(self, code, address, after=0):
        for index, (_, kind, where, value) in enumerate(self.accesses):
            if index >= after and kind == "write" and where == host.FLASH_COMMAND and value & 7 == code:
                if self.address_before(index) == address:
                    return index
        raise AssertionError("no command %d at 0x%x" % (code, address))

    def address_before(self, index):
        for _, kind, where, value in reversed(self.accesses[:index]):
            if kind == "write" and where == host.FLASH_ADDRESS:
                return value
        return None

    def resumed(self, loss):
        camera = camera_with_old_image(losses=[loss])
        update, messages = run_update(camera, self.data)
        self.assertEqual(bytes(camera.flash.memory[:len(self.data)]), self.data)
        self.assertEqual(camera.version, 0x00010003)
        self.assertGreaterEqual(update.resumes, 1)
        print("loss at access %d (%s%s): %d resumes, %.3f s, %s"
              % (loss.access, "domain reset, " if loss.domain_reset else "",
                 "request lost" if loss.request_lost else "acknowledge lost", update.resumes, camera.now(),
                 "; ".join(message for message in messages if "interrupted" in message or "page" in message)[:300]))
        return camera, update

    def test_during_identify(self):
        self.resumed(flash_model.Loss(1, 0.2))

    def test_during_erase(self):
        self.resumed(flash_model.Loss(self.access_of(2, 0x20000) + 1, 1.0, domain_reset=True))

    def test_erase_acknowledge_lost(self):
        self.resumed(flash_model.Loss(self.access_of(2, 0x10000), 0.3, request_lost=False))

    def test_program_request_lost(self):
        self.resumed(flash_model.Loss(self.access_of(3, 0x100 * 300), 0.3))

    def test_program_acknowledge_lost(self):
        self.resumed(flash_model.Loss(self.access_of(3, 0x100 * 301), 0.3, request_lost=False))

    def test_program_reset_while_filling(self):
        self.resumed(flash_model.Loss(self.access_of(3, 0x100 * 700) + 20, 2.0, domain_reset=True,
                                      request_lost=False))

    def test_during_rest_crc(self):
        self.resumed(flash_model.Loss(self.access_of(5, 0x100) + 1, 0.5, domain_reset=True))

    def test_first_page(self):
        self.resumed(flash_model.Loss(self.access_of(3, 0, after=self.access_of(5, 0x100)), 0.5,
                                      request_lost=False))

    def test_during_whole_crc(self):
        self.resumed(flash_model.Loss(self.access_of(5, 0), 0.5, domain_reset=True, request_lost=False))

    def test_reboot_acknowledge_lost(self):
        reboot = [index for index, access in enumerate(self.accesses) if access[2] == host.FLASH_REBOOT][0]
        camera, _ = self.resumed(flash_model.Loss(reboot, 0.01, request_lost=False))
        self.assertEqual(camera.boots, 1)

    def test_lost_again_while_verifying(self):
        first = self.access_of(3, 0x100 * 500)
        camera = camera_with_old_image(losses=[flash_model.Loss(first, 0.3),
                                               flash_model.Loss(first + 4, 0.3, domain_reset=True)])
        update, messages = run_update(camera, self.data)
        self.assertEqual(bytes(camera.flash.memory[:len(self.data)]), self.data)
        self.assertEqual(update.resumes, 2)
        print("two losses at accesses %d and %d: %s" % (first, first + 4, "; ".join(
            message for message in messages if "interrupted" in message)))

    def test_long_outage(self):
        self.resumed(flash_model.Loss(self.access_of(3, 0x100 * 900) - 30, 20.0, domain_reset=True))


if __name__ == "__main__":
    unittest.main()
