#!/usr/bin/env python3
"""Reference model of Mundilfari-DDC at its ports."""

import argparse
import sys

FRAME_BYTES = 2430
ROW_BYTES = 270
ROWS = 9
POOL_PAGES = 112
PAGE_WORDS = 64
RING_WORDS = 4

VC4, VC3, VC12 = 0, 1, 2
TYPE_NAMES = {"vc4": VC4, "vc3": VC3, "vc12": VC12}

# payload bytes per multiframe, MFI range, multiframes per word boundary
MULTIFRAME_BYTES = {VC4: 2340, VC3: 756, VC12: 136}
MFI_RANGE = {VC4: 4096, VC3: 4096, VC12: 1024}
BOUNDARY_STEP = {VC4: 2, VC3: 2, VC12: 1}
MULTIFRAME_NS = {VC4: 125000, VC3: 125000, VC12: 500000}

# G.707 multiframe alignment signal in K4 bit 1, positions 0 to 10
MFAS_BITS = [0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0]


def mix32(x):
    x &= 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def payload_byte(member, mfi, index):
    """Byte `index` of multiframe `mfi` of member {lane, slot}."""
    return mix32((member << 24) | (mfi << 12) | index) & 0xFF


def odd_parity(data):
    return 1 - (bin(data).count("1") & 1)


def h4_byte(mfi):
    mfi1 = mfi & 0xF
    mfi2 = mfi >> 4
    if mfi1 == 0:
        return ((mfi2 >> 4) << 4) | mfi1
    if mfi1 == 1:
        return ((mfi2 & 0xF) << 4) | mfi1
    return mfi1


def k4_label(slot):
    """Extended signal label that the bench's framer sends for a VC-12 slot"""
    return [0xAC, 0xB1, 0x91, 0xFF][slot % 4]


def k4_byte(slot, mfi):
    # K4 bit 1: MFAS at positions 0 to 10, extended signal label at 11 to 18
    # (first bit the most significant), 0 at 19, reserved bits (0) after it
    position = mfi & 31
    frame_count = mfi >> 5
    if position < len(MFAS_BITS):
        bit1 = MFAS_BITS[position]
    elif position <= 18:
        bit1 = (k4_label(slot) >> (18 - position)) & 1
    else:
        bit1 = 0
    count_bit = (frame_count >> (4 - position)) & 1 if position < 5 else 0
    return (bit1 << 7) | (count_bit << 6)


class Lane:
    """Framer output of one lane.

    `mfi_offset[slot]` is the member's MFI in lane frame 0 (VC-4, VC-3) or
    in the lane's first VC-12 multiframe, and `pointer[slot]` is the V5
    position in the 140-byte VC-12 container. A larger offset is a shorter
    path. `start` is the lane's absolute byte number at its first clock,
    and a VC-4's J1 is in row `j1_row` of its path overhead column.
    """

    def __init__(self, lane, vc4=True, tu12_mask=0, start=0):
        self.lane = lane
        self.vc4 = vc4
        self.tu12_mask = tu12_mask
        self.start = start
        self.j1_row = 0
        self.mfi_offset = [0] * 63
        self.pointer = [0] * 63

    def slot_type(self, slot):
        if self.vc4:
            return VC4 if slot == 0 else None
        tug = slot // 21
        if tug > 2:
            return None
        if self.tu12_mask >> tug & 1:
            return VC12
        return VC3 if slot % 21 == 0 else None

    def slots(self):
        return [s for s in range(63) if self.slot_type(s) is not None]

    def member_mfi(self, slot, multiframe):
        mtype = self.slot_type(slot)
        return (self.mfi_offset[slot] + multiframe) % MFI_RANGE[mtype]

    def byte(self, count):
        """Bus byte number `count`: (data, spe, j1v1, par)."""
        n = count + self.start
        frame = n // FRAME_BYTES
        position = n % FRAME_BYTES
        row = position // ROW_BYTES
        column = position % ROW_BYTES
        if column < 9:
            data = (row * 9 + column) & 0xFF
            return data, 0, int(position == 0), odd_parity(data)
        data, j1v1 = self._spe_byte(frame, row, column - 9)
        return data, 1, j1v1, odd_parity(data)

    def _path_overhead(self, slot, frame, row):
        mfi = self.member_mfi(slot, frame)
        if row == 0:
            return 0x00, 1
        if row == 5:
            return h4_byte(mfi), 0
        return (0x1B if row == 2 else 0x00), 0

    def _spe_byte(self, frame, row, v):
        if self.vc4:
            vc_frame, vc_row = divmod(frame * 9 + row - self.j1_row, 9)
            if v == 0:
                return self._path_overhead(0, vc_frame, vc_row)
            index = vc_row * 260 + v - 1
            return payload_byte(self.lane * 64, self.member_mfi(0, vc_frame), index), 0
        if v == 0:
            return (0x00 if row == 0 else frame & 3 if row == 5 else 0x00), int(row == 0)
        if v < 3:
            return 0x00, 0
        tug = (v - 3) % 3
        column = (v - 3) // 3
        if not self.tu12_mask >> tug & 1:
            slot = 21 * tug
            if column == 0:
                return 0x00, 0
            if column == 1:
                return self._path_overhead(slot, frame, row)
            index = row * 84 + column - 2
            return payload_byte(self.lane * 64 + slot, self.member_mfi(slot, frame), index), 0
        if column < 2:
            return 0x00, 0
        tributary = (column - 2) % 21
        slot = 21 * tug + tributary
        tu_byte = row * 4 + (column - 2) // 21
        if tu_byte == 0:
            return 0x00, 0
        container = frame * 35 + tu_byte - 1 + 140 - self.pointer[slot]
        multiframe = container // 140 - 1
        offset = container % 140
        mfi = self.member_mfi(slot, multiframe)
        if offset == 0:
            return 0x0A, 1
        if offset in (35, 70):
            return 0x00, 0
        if offset == 105:
            return k4_byte(slot, mfi), 0
        index = offset - 1 - (offset > 35) - (offset > 70) - (offset > 105)
        return payload_byte(self.lane * 64 + slot, mfi, index), 0


class Member:
    def __init__(self, lane, slot, mtype, sequence):
        self.lane = lane
        self.slot = slot
        self.type = mtype
        self.sequence = sequence

    @property
    def number(self):
        return self.lane * 64 + self.slot


def member_byte(member, start_mfi, count):
    """Byte `count` of a member's stream that starts at `start_mfi`."""
    size = MULTIFRAME_BYTES[member.type]
    mfi = (start_mfi + count // size) % MFI_RANGE[member.type]
    return payload_byte(member.number, mfi, count % size)


def round_words(members, start_mfi, round_index):
    """The 2k link words of one round: byte j of every member, j = 0..7."""
    ordered = sorted(members, key=lambda m: m.sequence)
    data = []
    for j in range(8):
        for member in ordered:
            data.append(member_byte(member, start_mfi, 8 * round_index + j))
    return [int.from_bytes(bytes(data[i:i + 4]), "big") for i in range(0, len(data), 4)]


def group_words(members, start_mfi, rounds):
    words = []
    for r in range(rounds):
        words.extend(round_words(members, start_mfi, r))
    return words


def boundary_round(mtype, start_mfi, boundary_mfi):
    """Round at which a group started at `start_mfi` reaches `boundary_mfi`."""
    span = (boundary_mfi - start_mfi) % MFI_RANGE[mtype]
    return span * MULTIFRAME_BYTES[mtype] // 8


def page_status(delays_ns, mtype):
    """Pages held per member and the admission reserve for one group.

    A member leads its group's slowest member by its delay difference. It
    stays in its home ring up to four words of lead, and otherwise holds a
    page per 64 words of lead plus one while its pointers are in two pages.
    """
    rate = MULTIFRAME_BYTES[mtype] / MULTIFRAME_NS[mtype]
    slowest = max(delays_ns)
    held = []
    for delay in delays_ns:
        lead = (slowest - delay) * rate / 8
        if lead <= RING_WORDS:
            held.append(0)
        else:
            held.append(int(lead) // PAGE_WORDS + 2)
    paged = sum(1 for pages in held if pages)
    return held, paged


def admits(groups):
    """Admission: pages held by every group plus one page per paged member."""
    total = 0
    reserve = 0
    for delays, mtype in groups:
        held, paged = page_status(delays, mtype)
        total += sum(held)
        reserve += paged
    return total + reserve <= POOL_PAGES, total, reserve


def reserve_field(groups):
    """FREE_PAGES[15:8]: the paged members of the enabled groups.

    `groups` holds (delays, type, enabled) with the delays of the members
    listed so far. A member counts from its listing, as its need does.
    """
    return sum(page_status(delays, mtype)[1] for delays, mtype, enabled in groups if enabled)


# Core cycles the lane's assembler takes: three for a payload byte and one
# more for each word of eight, and about 3.3 for each of a member's three
# marker entries per multiframe.
ASSEMBLER_CYCLES_PER_BYTE = 3 + 1 / 8
MARKER_ENTRIES_PER_FRAME = {VC4: 3, VC3: 3, VC12: 0.75}


def assembler_load(members, lane_ns=51.44, core_ns=9.645):
    """Share of a lane's core cycles its assembler needs for armed members.

    `members` maps a type to the number of armed members of that type on
    the lane. Above 1 the elastic buffer overflows.
    """
    payload = sum(n * MULTIFRAME_BYTES[t] * 125000 / MULTIFRAME_NS[t] for t, n in members.items())
    markers = sum(n * MARKER_ENTRIES_PER_FRAME[t] for t, n in members.items())
    needed = payload * ASSEMBLER_CYCLES_PER_BYTE + markers * 10 / 3
    return needed / (FRAME_BYTES * lane_ns / core_ns)


# Decoder written from the interface description, used by the self-test
def decode_member(lane, slot, count):
    mtype = lane.slot_type(slot)
    payload = {}
    overhead = {}
    mfi_index = -1
    position = None
    for n in range(count):
        frame = (n + lane.start) // FRAME_BYTES
        where = (n + lane.start) % FRAME_BYTES
        row, column = divmod(where, ROW_BYTES)
        data, spe, j1v1, par = lane.byte(n)
        if not spe:
            continue
        v = column - 9
        if mtype == VC4:
            mine = True
            is_overhead = v == 0
        elif mtype == VC3:
            mine = v >= 3 and (v - 3) % 3 == slot // 21 and (v - 3) // 3 >= 1
            is_overhead = mine and (v - 3) // 3 == 1
        else:
            tug, column_in_tug = (v - 3) % 3, (v - 3) // 3
            mine = (v >= 3 and tug == slot // 21 and column_in_tug >= 2
                    and (column_in_tug - 2) % 21 == slot % 21)
            if mine and row == 0 and (column_in_tug - 2) // 21 == 0:
                continue
            is_overhead = False
        if not mine:
            continue
        if j1v1:
            mfi_index += 1
            position = 0
            payload[mfi_index] = []
            overhead[mfi_index] = []
            continue
        if position is None:
            continue
        position += 1
        if mtype == VC12:
            is_overhead = position in (35, 70, 105)
        if is_overhead:
            overhead[mfi_index].append(data)
        else:
            payload[mfi_index].append(data)
    return payload, overhead


def selftest():
    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    check(payload_byte(0, 0, 0) == mix32(0) & 0xFF, "payload generator")
    check([payload_byte(5, 17, i) for i in range(4)] != [payload_byte(5, 18, i) for i in range(4)],
          "payload depends on MFI")

    lane = Lane(1, vc4=False, tu12_mask=0b110, start=1000)
    lane.mfi_offset[0] = 300
    for slot in lane.slots():
        if slot >= 21:
            lane.mfi_offset[slot] = 100 + slot
            lane.pointer[slot] = (slot * 7) % 140
    stream = [lane.byte(n) for n in range(FRAME_BYTES * 8)]
    check(all((bin(d).count("1") + p) % 2 == 1 for d, _, _, p in stream), "odd parity")
    check(sum(s for _, s, _, _ in stream) == 8 * 2349, "SPE bytes per frame")
    frame_starts = [n for n, (_, s, j, _) in enumerate(stream) if j and not s]
    check(all((n + lane.start) % FRAME_BYTES == 0 for n in frame_starts), "frame start marker")

    payload, overhead = decode_member(lane, 0, len(stream))
    full = [k for k in payload if len(payload[k]) == 756]
    check(len(full) >= 6, "VC-3 payload bytes per frame")
    for k in full:
        mfi = lane.member_mfi(0, (lane.start // FRAME_BYTES) + k + 1)
        check(payload[k] == [payload_byte(64, mfi, i) for i in range(756)], "VC-3 payload")
        check(overhead[k][4] == h4_byte(mfi), "VC-3 H4")

    payload, overhead = decode_member(lane, 30, len(stream))
    full = [k for k in payload if len(payload[k]) == 136]
    check(len(full) >= 1, "VC-12 payload bytes per multiframe")
    for k in full:
        first = [m for m in range(1024) if payload[k][:8] == [payload_byte(94, m, i) for i in range(8)]]
        check(len(first) == 1, "VC-12 payload")
        if first:
            mfi = first[0]
            check(payload[k] == [payload_byte(94, mfi, i) for i in range(136)], "VC-12 payload bytes")
            check(overhead[k][2] == k4_byte(30, mfi), "VC-12 K4")

    vc4_lane = Lane(0, start=0)
    vc4_lane.mfi_offset[0] = 4094
    stream = [vc4_lane.byte(n) for n in range(FRAME_BYTES * 3)]
    payload, overhead = decode_member(vc4_lane, 0, len(stream))
    check([len(payload[k]) for k in range(3)] == [2340] * 3, "VC-4 payload bytes per frame")
    check(payload[2][:4] == [payload_byte(0, 0, i) for i in range(4)], "VC-4 MFI wraps")
    check([overhead[k][4] for k in range(3)] == [h4_byte(4094), h4_byte(4095), h4_byte(0)], "VC-4 H4")

    vc4_lane.j1_row = 4
    stream = [vc4_lane.byte(n) for n in range(FRAME_BYTES * 3)]
    payload, overhead = decode_member(vc4_lane, 0, len(stream))
    check(len(payload[0]) == 2340 and payload[0][:4] == [payload_byte(0, 4094, i) for i in range(4)],
          "VC-4 with J1 in row 4")

    # MFI decode from H4 over a 16-frame sequence
    mfi = 0x5A0
    h4 = [h4_byte(mfi + i) for i in range(16)]
    check(((h4[0] >> 4) << 4 | (h4[1] >> 4)) == mfi >> 4, "H4 MFI2")

    # MFI decode from K4 over a 32-multiframe sequence
    mfi = 0x2A0
    k4 = [k4_byte(30, mfi + i) for i in range(32)]
    count = 0
    for i in range(5):
        count = count << 1 | (k4[i] >> 6 & 1)
    check(count == mfi >> 5, "K4 frame count")
    check([k >> 7 for k in k4[:11]] == MFAS_BITS, "K4 MFAS")
    label = 0
    for i in range(11, 19):
        label = label << 1 | (k4[i] >> 7)
    check(label == k4_label(30) and k4[19] >> 7 == 0, "K4 extended signal label")

    members = [Member(3, 0, VC4, 0), Member(0, 0, VC4, 1), Member(1, 0, VC4, 2)]
    words = group_words(members, 10, 3)
    check(len(words) == 18, "round length 2k words")
    check(words[0] >> 24 == payload_byte(192, 10, 0), "round starts with sequence 0")
    check((words[0] >> 16) & 0xFF == payload_byte(0, 10, 0), "byte 0 of sequence 1 second")
    check(words[1] >> 24 == payload_byte(0, 10, 1), "byte 1 after byte 0 of every member")
    check(boundary_round(VC4, 10, 12) == 585, "VC-4 boundary every two frames")
    check(boundary_round(VC12, 1020, 2) == 6 * 17, "VC-12 boundary wraps")
    check(member_byte(members[0], 10, 2340) == payload_byte(192, 11, 0), "multiframe step")

    held, paged = page_status([0, 0, 1000000], VC4)
    check(held[2] == 0 and paged == 2, "slowest member holds no page")
    check(admits([([0] * 63, VC12)] * 4)[0], "full VC-12 load fits without skew")
    check(not admits([([0, 3500000], VC4)])[0], "3.5 ms of VC-4 skew does not fit")

    # A paged member counts in the reserve as soon as it is listed
    leaders = [500000, 500000, 500000, 0]
    before = reserve_field([(leaders, VC12, True)])
    after = reserve_field([(leaders + [300000], VC12, True)])
    check(before == 1 and after == 2, "listing a paged member raises the reserve at once")
    check(reserve_field([([500000, 0], VC12, False)]) == 0, "a disabled group has no reserve")

    # The specified clocks carry a full lane; the bench's brisk clocks do not
    check(assembler_load({VC12: 63}) < 0.6, "full VC-12 lane at the specified clocks")
    check(assembler_load({VC4: 1}) < 0.6, "VC-4 lane at the specified clocks")
    check(assembler_load({VC12: 63}, 14.0, 5.0) > 1.0, "full VC-12 lane in brisk mode overflows")
    check(assembler_load({VC12: 32}, 14.0, 5.0) < 0.6, "half a VC-12 lane fits in brisk mode")

    for text in failures:
        print("FAIL", text)
    print("selftest", "failed" if failures else "passed", len(failures))
    return 1 if failures else 0


def parse_members(text):
    """lane.slot.type.sequence, comma separated, e.g. 3.0.vc4.0,0.0.vc4.1"""
    members = []
    for item in text.split(","):
        lane, slot, mtype, sequence = item.split(".")
        members.append(Member(int(lane), int(slot), TYPE_NAMES[mtype], int(sequence)))
    return members


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest")
    rounds = commands.add_parser("rounds", help="deframer words of a group")
    rounds.add_argument("--members", required=True)
    rounds.add_argument("--start-mfi", type=int, required=True)
    rounds.add_argument("--rounds", type=int, default=4)
    tbus = commands.add_parser("tbus", help="bus bytes of a lane as {par, j1v1, spe, data}")
    tbus.add_argument("--lane", type=int, default=0)
    tbus.add_argument("--tu12-mask", type=int, default=0)
    tbus.add_argument("--vc4", action="store_true")
    tbus.add_argument("--start", type=int, default=0)
    tbus.add_argument("--offset", type=int, default=0, help="MFI offset of slot s is offset + s")
    tbus.add_argument("--pointer-step", type=int, default=0, help="pointer of slot s is s * step mod 140")
    tbus.add_argument("--bytes", type=int, default=FRAME_BYTES)
    pages = commands.add_parser("pages", help="pages held and admission of one group")
    pages.add_argument("--type", choices=TYPE_NAMES, required=True)
    pages.add_argument("--delays-us", required=True)
    args = parser.parse_args()

    if args.command == "selftest":
        return selftest()
    if args.command == "rounds":
        print("// python3 model/ddc_model.py " + " ".join(sys.argv[1:]))
        for word in group_words(parse_members(args.members), args.start_mfi, args.rounds):
            print(f"{word:08x}")
    if args.command == "tbus":
        lane = Lane(args.lane, vc4=args.vc4, tu12_mask=args.tu12_mask, start=args.start)
        for slot in range(63):
            lane.mfi_offset[slot] = args.offset + slot
            lane.pointer[slot] = slot * args.pointer_step % 140
        print("// python3 model/ddc_model.py " + " ".join(sys.argv[1:]))
        for n in range(args.bytes):
            data, spe, j1v1, par = lane.byte(n)
            print(f"{par << 10 | j1v1 << 9 | spe << 8 | data:03x}")
    if args.command == "pages":
        delays = [float(d) * 1000 for d in args.delays_us.split(",")]
        held, paged = page_status(delays, TYPE_NAMES[args.type])
        fits, total, reserve = admits([(delays, TYPE_NAMES[args.type])])
        print("held", held, "paged", paged, "total", total, "reserve", reserve, "fits", fits)
    return 0


if __name__ == "__main__":
    sys.exit(main())
