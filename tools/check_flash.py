#!/usr/bin/env python3
# Check an assembled configuration flash image

import argparse
import json
import os
import sys

DATABASE = "/usr/local/share/trellis/database"
DEVICE = "LFE5U-85F"
PREAMBLE = bytes([0xFF, 0xFF, 0xBD, 0xB3])
SECTOR = 0x10000
PAGE = 0x100
CRC16_POLY = 0x8005

# configuration commands and the operand bytes that follow each
RESET_CRC = 0x3B
VERIFY_ID = 0xE2
PROG_CNTRL0 = 0x22
INIT_ADDRESS = 0x46
PROG_INCR_RTI = 0x82
PROGRAM_USERCODE = 0xC2
PROGRAM_DONE = 0x5E
PROGRAM_SECURITY = 0xCE
EBR_ADDRESS = 0xF6
EBR_WRITE = 0xB2
JUMP = 0x7E
DUMMY = 0xFF


class FlashError(Exception):
    pass


class Reader:
    def __init__(self, data, offset):
        self.data = data
        self.offset = offset
        self.crc = 0

    def byte(self):
        if self.offset >= len(self.data):
            raise FlashError(f"image runs past the end of the file at 0x{self.offset:x}")
        value = self.data[self.offset]
        self.offset += 1
        for bit in range(7, -1, -1):
            carry = self.crc >> 15
            self.crc = ((self.crc << 1) | ((value >> bit) & 1)) & 0xFFFF
            if carry:
                self.crc ^= CRC16_POLY
        return value

    def take(self, count):
        return bytes(self.byte() for _ in range(count))

    def word(self):
        return int.from_bytes(self.take(4), "big")

    def check_crc(self):
        crc = self.crc
        for _ in range(16):
            carry = crc >> 15
            crc = (crc << 1) & 0xFFFF
            if carry:
                crc ^= CRC16_POLY
        stored = (self.data[self.offset] << 8) | self.data[self.offset + 1]
        self.offset += 2
        if crc != stored:
            raise FlashError(f"CRC16 0x{crc:04x} does not match 0x{stored:04x} at 0x{self.offset - 2:x}")
        self.crc = 0

    def skip_possible_dummy(self, size):
        if self.data[self.offset] == 0xFF:
            self.offset += size
        else:
            self.take(size)


def load_device(database):
    devices_path = os.path.join(database, "devices.json")
    tiles_path = os.path.join(database, "ECP5", DEVICE, "tilegrid.json")
    bits_path = os.path.join(database, "ECP5", "tiledata", "EFB1_PICB1", "bits.db")
    for path in (devices_path, tiles_path, bits_path):
        if not os.path.exists(path):
            raise FlashError(f"missing Trellis database file {path}")
    device = json.load(open(devices_path))["families"]["ECP5"]["devices"][DEVICE]

    # frame and bit of every BOOTADDR bit in the chip
    tile = next(value for name, value in json.load(open(tiles_path)).items() if name.endswith(":EFB1_PICB1"))
    lines = open(bits_path).read().splitlines()
    start = lines.index(next(line for line in lines if line.startswith(".config BOOTADDR")))
    boot_bits = []
    for line in lines[start + 1:]:
        if not line.strip():
            break
        frame, bit = line.strip().lstrip("F").split("B")
        boot_bits.append((tile["start_frame"] + int(frame), tile["start_bit"] + int(bit)))
    if len(boot_bits) != 8:
        raise FlashError(f"expected 8 BOOTADDR bits in the database, found {len(boot_bits)}")
    return dict(idcode=int(device["idcode"], 16), frames=device["frames"],
                frame_bits=device["bits_per_frame"] + device["pad_bits_before_frame"] + device["pad_bits_after_frame"],
                pad_after=device["pad_bits_after_frame"], boot_bits=boot_bits)


def parse_image(data, start, device):
    # skip the pad and the .bit header to the preamble
    found = data.find(PREAMBLE, start, start + 0x1000)
    if found < 0:
        raise FlashError(f"no preamble within 4 KiB of 0x{start:x}")
    if any(value != 0xFF for value in data[start:start + PAGE]):
        raise FlashError(f"image at 0x{start:x} does not start with a blank page")

    reader = Reader(data, found + len(PREAMBLE))
    frame_bytes = device["frame_bits"] // 8
    boot_frames = {frame for frame, _ in device["boot_bits"]}
    result = dict(start=start, idcode=None, frames=0, boot={}, done=False)

    while not result["done"]:
        command = reader.byte()
        if command == DUMMY:
            continue
        if command == RESET_CRC:
            reader.take(3)
            reader.crc = 0
        elif command == VERIFY_ID:
            reader.take(3)
            result["idcode"] = reader.word()
        elif command == PROG_CNTRL0:
            reader.take(7)
        elif command in (INIT_ADDRESS, PROGRAM_SECURITY):
            reader.take(3)
        elif command == PROG_INCR_RTI:
            if result["idcode"] != device["idcode"]:
                raise FlashError(f"frames before a matching VERIFY_ID at 0x{start:x}")
            operands = reader.take(3)
            dummy_bytes = operands[0] & 0x0F
            count = (operands[1] << 8) | operands[2]
            if count != device["frames"]:
                raise FlashError(f"{count} frames at 0x{start:x}, the device has {device['frames']}")
            for index in range(count):
                frame = reader.take(frame_bytes)
                chip_frame = device["frames"] - 1 - index
                if chip_frame in boot_frames:
                    result["boot"][chip_frame] = frame
                reader.check_crc()
                reader.take(dummy_bytes)
            result["frames"] = count
            reader.skip_possible_dummy(4)
            reader.skip_possible_dummy(8)
        elif command == PROGRAM_USERCODE:
            checked = reader.byte() & 0x80
            reader.take(6)
            if checked:
                reader.check_crc()
        elif command == EBR_ADDRESS:
            reader.take(7)
        elif command == EBR_WRITE:
            operands = reader.take(3)
            reader.take(9 * ((operands[1] << 8) | operands[2]))
            reader.check_crc()
        elif command == PROGRAM_DONE:
            reader.take(3)
            result["done"] = True
        else:
            raise FlashError(f"unknown command 0x{command:02x} at 0x{reader.offset - 1:x}")

    # next boot address from the configuration frames
    boot = 0
    for index, (frame, bit) in enumerate(device["boot_bits"]):
        offset = bit + device["pad_after"]
        value = result["boot"][frame][frame_bytes - 1 - offset // 8] >> (offset % 8) & 1
        boot |= value << index
    result["next"] = boot << 16
    result["end"] = reader.offset
    return result


def parse_jump(data, start):
    found = data.find(PREAMBLE, start, start + PAGE)
    if found < 0:
        raise FlashError(f"no jump in the last page at 0x{start:x}")
    reader = Reader(data, found + len(PREAMBLE))
    while reader.offset < min(len(data), start + PAGE):
        command = reader.byte()
        if command == DUMMY:
            continue
        if command == PROG_CNTRL0:
            reader.take(7)
        elif command == JUMP:
            reader.take(3)
            operand = reader.word()
            if operand >> 24 != 0x03:
                raise FlashError(f"jump uses flash command 0x{operand >> 24:02x}, not a read")
            return operand & 0xFFFFFF
        else:
            raise FlashError(f"unknown command 0x{command:02x} in the jump page")
    raise FlashError("jump page has no jump command")


def check(path, flash_mbit, golden, spare, database):
    device = load_device(database)
    data = open(path, "rb").read()
    flash_bytes = flash_mbit * 1024 * 1024 // 8
    print(f"check_flash: {path}, {len(data)} bytes for a {flash_mbit} Mbit flash")
    if len(data) > flash_bytes:
        raise FlashError(f"image of {len(data)} bytes exceeds the flash")
    for name, address in (("golden", golden), ("spare", spare)):
        if address % SECTOR:
            raise FlashError(f"{name} address 0x{address:x} is not sector aligned")

    # each image whole, in order, with blank flash between
    images = []
    previous_end = 0
    for name, address, next_expected in (("production", 0, golden), ("fallback", golden, spare),
                                         ("fallback spare", spare, 0)):
        if address < previous_end:
            raise FlashError(f"{name} image at 0x{address:x} overlaps the previous one")
        if any(value != 0xFF for value in data[previous_end:address]):
            raise FlashError(f"data between 0x{previous_end:x} and the {name} image")
        image = parse_image(data, address, device)
        if image["next"] != next_expected:
            raise FlashError(f"{name} image boots next from 0x{image['next']:x}, expected 0x{next_expected:x}")
        print(f"check_flash: {name} image at 0x{address:06x}, {image['frames']} frames, "
              f"CRC good, ends at 0x{image['end']:06x}, next boot 0x{image['next']:06x}")
        images.append(image)
        previous_end = image["end"]

    # jump to the golden image in the last page
    jump_page = flash_bytes - PAGE
    if any(value != 0xFF for value in data[previous_end:jump_page]):
        raise FlashError("data between the last image and the jump page")
    target = parse_jump(data, jump_page)
    if target != golden:
        raise FlashError(f"jump goes to 0x{target:x}, the golden image is at 0x{golden:x}")
    print(f"check_flash: jump at 0x{jump_page:06x} to 0x{target:06x}")
    return images


def main():
    parser = argparse.ArgumentParser(description="Check a multiboot flash image")
    parser.add_argument("image")
    parser.add_argument("--flash-mbit", type=int, default=128)
    parser.add_argument("--golden", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--spare", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--database", default=DATABASE)
    args = parser.parse_args()
    try:
        check(args.image, args.flash_mbit, args.golden, args.spare, args.database)
    except (FlashError, OSError, KeyError, StopIteration, ValueError) as error:
        print(f"check_flash: FAILED: {error}")
        sys.exit(1)
    print("check_flash: passed")


if __name__ == "__main__":
    main()
