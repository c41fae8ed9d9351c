import unittest

import flash_model
from flash_model import host, bitstream
import config_bits
import images


def untouched_camera():
    camera = flash_model.Camera()
    old = images.image("old")
    camera.flash.memory[0:len(old)] = old
    return camera, bytes(camera.flash.memory[:host.GOLDEN_BASE])


class ImageChecks(unittest.TestCase):
    def refused(self, data, reason):
        camera, before = untouched_camera()
        with self.assertRaises(host.ImageRefused) as refusal:
            host.Update(camera, data).run()
        self.assertIn(reason, str(refusal.exception))
        self.assertEqual(camera.accesses, [], "the host touched the camera before refusing")
        self.assertEqual(bytes(camera.flash.memory[:host.GOLDEN_BASE]), before)
        print("refused: %s" % refusal.exception)

    def test_release_images_accepted(self):
        for name in ("new", "new-uncompressed"):
            image = host.check_image(images.image(name))
            self.assertEqual(image.release, (1, 3))
            self.assertEqual(image.parsed.idcode, 0x41113043)
            self.assertEqual(image.parsed.compressed, name == "new")

    def test_other_idcode(self):
        self.refused(images.image("other-idcode"), "IDCODE 0x41112043")
        self.refused(images.image("other-idcode-uncompressed"), "IDCODE 0x41112043")

    def test_other_product(self):
        self.refused(images.image("other-product"), "product code 0x1234")

    def test_older_release(self):
        self.refused(images.image("release-1.1"), "release 1.1 is older than 1.2")
        self.refused(images.image("release-1.1-uncompressed"), "release 1.1 is older than 1.2")
        self.refused(images.image("no-usercode"), "product code 0x0000")

    def test_master_spi_port(self):
        self.refused(images.image("master-spi"), "MASTER_SPI_PORT")
        self.refused(images.image("master-spi-uncompressed"), "MASTER_SPI_PORT")

    def test_master_spi_port_is_one_frame_bit(self):
        # the configuration with the port kept differs from its base in exactly the generated bit
        base = bitstream.parse(images.image("base-uncompressed"))
        for name in ("master-spi", "master-spi-uncompressed"):
            kept = bitstream.parse(images.image(name))
            differences = [(frame, bit) for frame in range(config_bits.FRAME_COUNT)
                           if base.frames[frame] != kept.frames[frame]
                           for bit in range(config_bits.FRAME_BITS) if base.bit(frame, bit) != kept.bit(frame, bit)]
            self.assertEqual(differences, [config_bits.MASTER_SPI_PORT])

    def test_compressed_and_uncompressed_frames_agree(self):
        compressed = bitstream.parse(images.image("new"))
        uncompressed = bitstream.parse(images.image("new-uncompressed"))
        self.assertEqual(compressed.frames, uncompressed.frames)
        self.assertEqual(compressed.usercode, uncompressed.usercode)

    def test_too_big(self):
        data = images.image("new") + b"\xff" * host.GOLDEN_BASE
        self.refused(data, "more than the 8388608 below the golden image")

    def test_unparsable(self):
        data = bytearray(images.image("new"))
        self.refused(bytes(data[:len(data) // 2]), "cannot be parsed")
        corrupt = bytearray(data)
        corrupt[5000] ^= 0x10
        self.refused(bytes(corrupt), "cannot be parsed")
        unknown = bytearray(data)
        position = bitstream.parse(data).commands[-1][0]
        unknown[position] = 0x55
        self.refused(bytes(unknown), "unknown command 0x55")
        self.refused(b"\xff\x00header\x00\xff" + b"\x00" * 64, "no preamble")


if __name__ == "__main__":
    unittest.main()
