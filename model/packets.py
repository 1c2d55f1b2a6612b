# ============================================================================
# packets.py   Configuration packets on the AXI4-Stream pair
# ============================================================================

WRITE = 0b01
READ = 0b10
ERROR = 0b11


def header(opcode, count, address):
    return (opcode << 30) | (((count - 1) & 0xFF) << 16) | (address & 0xFFFF)


def write_packet(address, values):
    beats = [(False, header(WRITE, len(values), address))]
    beats += [(False, value & 0xFFFFFFFF) for value in values]
    beats[-1] = (True, beats[-1][1])
    return beats


def read_packet(address, count):
    return [(True, header(READ, count, address))]


def execute(beats, registers):
    """Run a beat stream against a register file; returns the response beats."""
    responses = []
    index = 0
    while index < len(beats):
        last, word = beats[index]
        index += 1
        opcode = word >> 30
        count = ((word >> 16) & 0xFF) + 1
        address = word & 0xFFFF

        # Write: words up to the count or an early tlast, the rest dropped
        if opcode == WRITE:
            written = 0
            while not last and index < len(beats):
                last, value = beats[index]
                index += 1
                if written < count:
                    registers.write((address + written) & 0xFFFF, value)
                    written += 1
            continue

        # Read: beats after a header without tlast are dropped
        if opcode == READ:
            while not last and index < len(beats):
                last, _ = beats[index]
                index += 1
            responses.append((False, header(READ, count, address)))
            for offset in range(count):
                responses.append((offset == count - 1, registers.read((address + offset) & 0xFFFF) & 0xFFFFFFFF))
            continue

        # Other opcodes are dropped up to tlast
        while not last and index < len(beats):
            last, _ = beats[index]
            index += 1
    return responses


def format_beat(beat):
    last, word = beat
    return "%09x" % ((int(last) << 32) | (word & 0xFFFFFFFF))
