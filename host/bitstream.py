import config_bits

PREAMBLE = b"\xff\xff\xbd\xb3"

DUMMY = 0xFF
LSC_WRITE_COMP_DIC = 0x02
LSC_PROG_CNTRL0 = 0x22
LSC_RESET_CRC = 0x3B
LSC_INIT_ADDRESS = 0x46
ISC_PROGRAM_DONE = 0x5E
SPI_MODE = 0x79
JUMP = 0x7E
LSC_PROG_INCR_RTI = 0x82
LSC_EBR_WRITE = 0xB2
LSC_PROG_INCR_CMP = 0xB8
ISC_PROGRAM_USERCODE = 0xC2
ISC_PROGRAM_SECURITY = 0xCE
VERIFY_ID = 0xE2
LSC_EBR_ADDRESS = 0xF6

FRAME_BYTES = (config_bits.FRAME_BITS + 7) // 8
# compressed frames are padded with zeros in front to a multiple of 64 bits
COMPRESSED_FRAME_BYTES = (FRAME_BYTES + 7) // 8 * 8


class ParseError(Exception):
    pass


def crc16_table():
    table = []
    for byte in range(256):
        value = byte << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x8005) if value & 0x8000 else (value << 1)
        table.append(value & 0xFFFF)
    return table


CRC16_TABLE = crc16_table()


class Reader:
    def __init__(self, data, position):
        self.data = data
        self.position = position
        self.crc = 0

    def take(self, count):
        if self.position + count > len(self.data):
            raise ParseError("bitstream ends inside a command at 0x%x" % self.position)
        chunk = self.data[self.position:self.position + count]
        crc = self.crc
        for byte in chunk:
            crc = ((crc << 8) & 0xFFFF) ^ CRC16_TABLE[(crc >> 8) ^ byte]
        self.crc = crc
        self.position += count
        return chunk

    def word(self):
        return int.from_bytes(self.take(4), "big")

    def check_crc(self, what):
        expected = self.crc
        stored = int.from_bytes(self.take(2), "big")
        if stored != expected:
            raise ParseError("CRC-16 of %s at 0x%x is 0x%04x, computed 0x%04x"
                             % (what, self.position - 2, stored, expected))
        self.crc = 0


def decompress(data, position, count, dictionary):
    # prefix code: 0 zero byte, 100xxx one bit set, 101xxx dictionary entry, 11xxxxxxxx literal
    output = bytearray()
    bits = 0
    available = 0
    start = position
    while len(output) < count:
        while available < 10:
            bits = (bits << 8) | (data[position] if position < len(data) else 0)
            position += 1
            available += 8
        if not (bits >> (available - 1)) & 1:
            output.append(0)
            available -= 1
        elif (bits >> (available - 2)) & 1:
            output.append((bits >> (available - 10)) & 0xFF)
            available -= 10
        else:
            index = (bits >> (available - 6)) & 7
            output.append(dictionary[index] if (bits >> (available - 3)) & 1 else 1 << index)
            available -= 6
        bits &= (1 << available) - 1
    consumed = position - start - available // 8
    if position - available // 8 > len(data):
        raise ParseError("compressed frame runs past the end of the bitstream")
    return bytes(output), consumed


class Bitstream:
    def __init__(self):
        self.idcode = None
        self.usercode = None
        self.control = None
        self.compressed = None
        self.frames = None
        self.preamble_offset = None
        self.end = None
        self.jump_address = None
        self.commands = []

    def bit(self, frame, bit):
        return (self.frames[frame][FRAME_BYTES - 1 - bit // 8] >> (bit % 8)) & 1

    @property
    def master_spi_port(self):
        return self.bit(*config_bits.MASTER_SPI_PORT)

    @property
    def boot_address(self):
        value = 0
        for index, (frame, bit) in enumerate(config_bits.BOOT_ADDRESS):
            value |= self.bit(frame, bit) << index
        return value << 16


def skip_header(data, start):
    position = start
    if data[position:position + 2] == b"\xff\x00":
        end = data.find(b"\xff", position + 2)
        if end < 0:
            raise ParseError("bitstream header has no end")
        position = end + 1
    while position < len(data) and data[position] == 0xFF and data[position:position + 4] != PREAMBLE:
        position += 1
    if data[position:position + 4] != PREAMBLE:
        raise ParseError("no preamble 0xFFFFBDB3 after the header at 0x%x" % start)
    return position


def parse(data, start=0, keep_frames=True):
    data = bytes(data)
    result = Bitstream()
    result.preamble_offset = skip_header(data, start)
    reader = Reader(data, result.preamble_offset + 4)
    dictionary = None
    done = False

    while not done:
        if reader.position >= len(data):
            raise ParseError("bitstream ends before ISC_PROGRAM_DONE")
        opcode = data[reader.position]
        if opcode == DUMMY:
            reader.position += 1
            continue
        offset = reader.position
        reader.take(1)
        result.commands.append((offset, opcode))

        if opcode == LSC_RESET_CRC:
            reader.take(3)
            reader.crc = 0
        elif opcode == VERIFY_ID:
            reader.take(3)
            if result.idcode is not None:
                raise ParseError("second VERIFY_ID at 0x%x" % offset)
            result.idcode = reader.word()
        elif opcode == LSC_PROG_CNTRL0:
            reader.take(3)
            result.control = reader.word()
        elif opcode == LSC_INIT_ADDRESS:
            reader.take(3)
        elif opcode == SPI_MODE:
            reader.take(3)
        elif opcode == LSC_WRITE_COMP_DIC:
            check = reader.take(3)[0] & 0x80
            dictionary = list(reversed(reader.take(8)))
            if check:
                reader.check_crc("the compression dictionary")
        elif opcode in (LSC_PROG_INCR_RTI, LSC_PROG_INCR_CMP):
            if result.idcode is None:
                raise ParseError("configuration frames before VERIFY_ID")
            if result.frames is not None:
                raise ParseError("second block of configuration frames at 0x%x" % offset)
            compressed = opcode == LSC_PROG_INCR_CMP
            if compressed and dictionary is None:
                raise ParseError("compressed frames before LSC_WRITE_COMP_DIC")
            settings = reader.take(3)
            check = settings[0] & 0x80
            each_frame = check and not settings[0] & 0x40
            dummy_bytes = settings[0] & 0x0F
            count = (settings[1] << 8) | settings[2]
            if count != config_bits.FRAME_COUNT:
                raise ParseError("%d configuration frames, the device has %d" % (count, config_bits.FRAME_COUNT))
            frames = [None] * count
            kept = needed_frames()
            for index in range(count):
                if compressed:
                    raw, used = decompress(data, reader.position, COMPRESSED_FRAME_BYTES, dictionary)
                    reader.take(used)
                    if any(raw[:COMPRESSED_FRAME_BYTES - FRAME_BYTES]):
                        raise ParseError("padding of compressed frame %d is not zero" % index)
                    raw = raw[COMPRESSED_FRAME_BYTES - FRAME_BYTES:]
                else:
                    raw = reader.take(FRAME_BYTES)
                frames[count - 1 - index] = raw if keep_frames or count - 1 - index in kept else None
                if each_frame or (check and index == count - 1):
                    reader.check_crc("frame %d" % index)
                reader.take(dummy_bytes)
            result.frames = frames
            result.compressed = compressed
        elif opcode == ISC_PROGRAM_USERCODE:
            check = reader.take(3)[0] & 0x80
            if result.usercode is not None:
                raise ParseError("second ISC_PROGRAM_USERCODE at 0x%x" % offset)
            result.usercode = reader.word()
            if check:
                reader.check_crc("the USERCODE command")
        elif opcode == LSC_EBR_ADDRESS:
            reader.take(3)
            reader.word()
        elif opcode == LSC_EBR_WRITE:
            settings = reader.take(3)
            reader.take(9 * ((settings[1] << 8) | settings[2]))
            reader.check_crc("block RAM data")
        elif opcode == JUMP:
            reader.take(3)
            result.jump_address = reader.word() & 0xFFFFFF
        elif opcode == ISC_PROGRAM_SECURITY:
            reader.take(3)
        elif opcode == ISC_PROGRAM_DONE:
            reader.take(3)
            done = True
        else:
            raise ParseError("unknown command 0x%02x at 0x%x" % (opcode, offset))

    while reader.position < len(data) and data[reader.position] == DUMMY:
        reader.position += 1
    result.end = reader.position
    return result


def needed_frames():
    return {frame for frame, _ in (config_bits.MASTER_SPI_PORT,) + config_bits.BOOT_ADDRESS}


def parse_jump(data, start):
    # the jump command has no frames and no DONE, only CNTRL0 and JUMP after its preamble
    position = skip_header(data, start) + 4
    address = None
    while position < len(data):
        opcode = data[position]
        if opcode == DUMMY:
            position += 1
        elif opcode == LSC_PROG_CNTRL0:
            position += 8
        elif opcode == JUMP:
            if position + 8 > len(data):
                raise ParseError("jump command ends early")
            address = int.from_bytes(data[position + 5:position + 8], "big")
            position += 8
        else:
            raise ParseError("unexpected command 0x%02x in the jump command at 0x%x" % (opcode, position))
    if address is None:
        raise ParseError("no JUMP command after the preamble at 0x%x" % start)
    return address
