"""Lyndenor-FHR reference model"""

import sys

from fhr_frames import code_width, prb_words, unpack_bits

TILES = 192
RECENT = 32
SECTIONS = 512
STASH = 8

# eAxC index bits 5:4 of the two keys that share a row of their group; the other pairs
# (00 with 01, 10 with 11) share none
SHARED_ROW = ((0, 2), (0, 3), (1, 2), (1, 3))

# expiry and queueing bounds, in core cycles, and the slack on the bench's time estimates
CORE_NS = 0.7407
SWEEP_CYCLES = 200
QUEUE_CYCLES = 600
MARGIN_NS = 60.0

REGISTER_RESET = {
    0x000: 0x46480100,
    0x010: 14,
    0x014: 2,
    0x020: 273, 0x024: 273, 0x028: 273, 0x02C: 273,
    0x030: 0,
}
REGISTER_MASK = {0x010: 0x3F, 0x014: 0x3, 0x020: 0x1FF, 0x024: 0x1FF, 0x028: 0x1FF, 0x02C: 0x1FF,
                 0x030: 0x3FFFFF}
SECTION_QUERY = 0x030
SECTION_RESULT = 0x034
EAXC_MASK = 0x8300FFFF

COUNTERS = [
    ("CPLANE_SECTIONS", 0x200),
    ("SECTION_OVERFLOW", 0x204),
    ("UNKNOWN_EAXC", 0x208),
    ("MALFORMED", 0x20C),
    ("UNKNOWN_SECTION", 0x210),
    ("DUPLICATE_PRB", 0x214),
    ("LATE_PRB", 0x218),
    ("TILE_OVERFLOW", 0x21C),
    ("TILES_COMPLETE", 0x220),
    ("TILES_EXPIRED", 0x224),
    ("PRBS_WRITTEN", 0x228),
    ("UPLANE_SECTIONS", 0x22C),
    ("COMP_MISMATCH", 0x230),
]
STATUS = 0x300

# Uncertainty of a frame's effect
CERTAIN = "certain"
RACE = "race"      # each PRB is taken by its open tile or counted late
CUT = "cut"        # the frame may be lost from any byte on


class ModelError(Exception):
    pass


def tuser_of(key, expired):
    index, tag, symbol, block = key
    return (int(expired) << 19) | (tag << 15) | (index << 9) | ((symbol & 0xF) << 5) | block


def query_key(index, section_id, tag):
    """SECTION_QUERY value of a section-table key"""
    return (tag & 0xF) << 18 | (section_id & 0xFFF) << 6 | (index & 0x3F)


def query_result(entry):
    """SECTION_RESULT once the lookup is done"""
    if entry is None:
        return 1 << 31
    return 3 << 30 | (entry.beam_id & 0x7FFF) << 8 | entry.comp_header


class Entry:
    def __init__(self, first_symbol, symbols, first_prb, prbs, written, maybe, beam_id, comp_header):
        self.first_symbol = first_symbol
        self.last_symbol = first_symbol + max(symbols, 1) - 1
        self.first_prb = first_prb
        self.last_prb = first_prb + prbs - 1 if prbs else 1 << 20
        self.written = written
        self.maybe = maybe
        self.stashed = False
        self.beam_id = beam_id
        self.comp_header = comp_header


class Tile:
    def __init__(self, key, needed, strobe, maybe, latest=None):
        self.key = key
        self.needed = needed
        self.allocated = strobe
        self.allocated_late = strobe if latest is None else max(strobe, latest)
        self.must = 0
        self.may = 0
        self.data = {}
        self.maybe = maybe
        self.race = False
        self.state = "open"
        self.flag = None
        self.reason = None
        self.queued = (0.0, 0.0)


class Expected:
    """A tile that may or must leave on L1"""

    def __init__(self, tile, flag):
        self.key = tile.key
        self.needed = tile.needed
        self.must = tile.must
        self.may = tile.may
        self.data = dict(tile.data)
        self.flag = flag
        self.appear = not tile.maybe
        self.confirmed = False
        self.queued = tile.queued

    def tuser(self):
        return tuser_of(self.key, self.flag == "expired")


class Model:
    def __init__(self, lanes=7):
        self.lanes = lanes
        self.regs = {}
        self.reset_cfg()
        self.reset_core()
        self.strobes = 0
        self.slot_changes = 0
        self.strobe_origin = 0.0
        self.strobe_first = 0
        self.strobe_ns = 1000.0
        self.window = (0.0, 0.0)
        self.closed = {}
        self.expected = []
        self.tainted = set()
        self.l1_held = False
        self.mode = CERTAIN
        self.room_unknown = False
        self.touched_entries = set()
        self.touched_tiles = {}
        self.hazards = []

    # strobe schedule
    def strobe_time(self, strobe):
        return self.strobe_origin + (strobe - self.strobe_first) * self.strobe_ns

    def strobe_at(self, time):
        return self.strobe_first + int((time - self.strobe_origin) // self.strobe_ns)

    def expiry_window(self, tile):
        """When a tile can close by expiry: from its earliest age strobe to a sweep after its latest"""
        age = self.tile_age()
        return (self.strobe_time(tile.allocated + age),
                self.strobe_time(tile.allocated_late + age) + SWEEP_CYCLES * CORE_NS + MARGIN_NS)

    # registers
    def reset_cfg(self):
        self.regs = dict(REGISTER_RESET)
        self.result = 0
        for index in range(64):
            self.regs[0x100 + 4 * index] = 0

    def register_known(self, address):
        return address in self.regs or address in (0x004, SECTION_RESULT, STATUS) or \
            any(address == counter for _, counter in COUNTERS)

    def register_writable(self, address):
        return address in REGISTER_MASK or 0x100 <= address < 0x200

    def write(self, address, data, strobe=0xF):
        """AXI4-Lite write, returns the response"""
        if not self.register_writable(address):
            return 2
        mask = 0
        for lane in range(4):
            if strobe >> lane & 1:
                mask |= 0xFF << (8 * lane)
        field = REGISTER_MASK.get(address, EAXC_MASK)
        self.regs[address] = ((self.regs[address] & ~mask) | (data & mask)) & field
        if address == SECTION_QUERY:
            self.result = query_result(self.lookup(self.regs[address]))
        return 0

    def lookup(self, value):
        """The live entry of a SECTION_QUERY key, without symbols and PRBs"""
        return self.sections.get((value & 0x3F, (value >> 6) & 0xFFF, (value >> 18) & 0xF))

    def read_value(self, address):
        """Value and response of a register that does not count"""
        if address == 0x004:
            return self.lanes, 0
        if address == STATUS:
            return self.in_use(), 0
        if address == SECTION_RESULT:
            return self.result, 0
        for name, counter in COUNTERS:
            if address == counter:
                return self.count[name][0], 0
        if address in self.regs:
            return self.regs[address], 0
        return 0, 2

    def tile_age(self):
        return max(self.regs[0x010], 1)

    def section_slots(self):
        return max(self.regs[0x014], 1)

    def eaxc_index(self, eaxc_id):
        for index in range(64):
            value = self.regs[0x100 + 4 * index]
            if value >> 31 and (value & 0xFFFF) == eaxc_id:
                return index
        return None

    def carrier_prbs(self, index):
        carrier = (self.regs[0x100 + 4 * index] >> 24) & 3
        return self.regs[0x020 + 4 * carrier]

    # counters as ranges
    def reset_core(self):
        self.count = {name: [0, 0] for name, _ in COUNTERS}
        self.sections = {}
        self.removed = {}
        self.tiles = {}
        self.recent = []
        self.closed = {}
        for expected in getattr(self, "expected", []):
            if not expected.confirmed:
                expected.appear = False
                self.tainted.add(expected.key)

    def bump(self, name, amount=1, maybe=False):
        if not maybe:
            self.count[name][0] += amount
        self.count[name][1] += amount

    def uncertain(self):
        return self.mode != CERTAIN

    # symbol timing
    def to_strobe(self, strobe):
        while self.strobes < strobe:
            self.strobes += 1
            if self.strobes % 14 == 0:
                self.slot_changes += 1
                lifetime = self.section_slots()
                for key in [k for k, e in self.sections.items() if self.slot_changes - e.written >= lifetime]:
                    self.removed[key] = self.strobes
                    del self.sections[key]
            self.window = (self.strobe_time(self.strobes), self.strobe_time(self.strobes))
            age = self.tile_age()
            for tile in list(self.tiles.values()):
                if tile.state == "open" and self.strobes - tile.allocated >= age:
                    self.close(tile, "expired")

    # L1 ports
    def hold_l1(self, held):
        self.l1_held = held
        if not held:
            for tile in [t for t in self.tiles.values() if t.state == "queued"]:
                self.leave(tile)

    def leave(self, tile):
        del self.tiles[tile.key]

    def queue(self, tile):
        """Date the late window from the queueing, which may come a while after the close"""
        if tile.reason == "expired":
            first, last = self.expiry_window(tile)
            earliest = self.strobes
        else:
            first, last = self.window
            earliest = self.strobe_at(first - MARGIN_NS)
        tile.queued = (first, last + QUEUE_CYCLES * CORE_NS + MARGIN_NS)
        latest = self.strobe_at(tile.queued[1] + MARGIN_NS)
        self.recent = [entry for entry in self.recent if entry[0] != tile.key][-(RECENT - 1):]
        self.recent.append((tile.key, earliest, latest))
        self.closed[tile.key] = tile

    def confirm(self):
        """Every tile queued so far has been seen on L1"""
        for expected in self.expected:
            expected.confirmed = True

    def in_use(self):
        return len(self.tiles)

    def close(self, tile, reason):
        if tile.race:
            flag = "derived"
            self.bump("TILES_COMPLETE", maybe=True)
            self.bump("TILES_EXPIRED", maybe=True)
        elif tile.maybe or tile.may:
            flag = "any"
            self.bump("TILES_COMPLETE", maybe=True)
            self.bump("TILES_EXPIRED", maybe=True)
        else:
            flag = reason
            self.bump("TILES_COMPLETE" if reason == "complete" else "TILES_EXPIRED")
        tile.state = "queued"
        tile.reason = reason
        self.queue(tile)
        expected = Expected(tile, flag)
        self.expected.append(expected)
        if expected.appear is False:
            self.tainted.add(tile.key)
        if not self.l1_held:
            self.leave(tile)

    # frames
    def frame(self, data, mode=CERTAIN):
        self.mode = mode
        try:
            self.parse(bytes(data))
        finally:
            self.mode = CERTAIN

    def malformed(self):
        self.bump("MALFORMED", maybe=self.uncertain())

    def cut_short(self):
        """A frame that ends inside a header: what came before stands, and MALFORMED may count"""
        self.bump("MALFORMED", maybe=True)

    def parse(self, data):
        position = 12
        if len(data) < 14:
            return self.cut_short()
        if data[12] == 0x81 and data[13] == 0x00:
            position = 16
        if len(data) < position + 10:
            return self.cut_short()
        if data[position] != 0xAE or data[position + 1] != 0xFE:
            return self.malformed()
        position += 2
        if data[position] >> 4 != 1 or data[position] & 1:
            return self.malformed()
        message = data[position + 1]
        if message not in (0, 2):
            return self.malformed()
        eaxc_id = int.from_bytes(data[position + 4:position + 6], "big")
        position += 8
        index = self.eaxc_index(eaxc_id)
        if message == 2:
            self.parse_cplane(data, position, index)
        else:
            self.parse_uplane(data, position, index)

    def parse_cplane(self, data, position, index):
        if len(data) < position + 8:
            raise ModelError("C-plane frame ends inside its header")
        timing = int.from_bytes(data[position + 2:position + 4], "big")
        subframe, slot, first_symbol = timing >> 12, (timing >> 6) & 0x3F, timing & 0x3F
        tag = ((subframe & 3) << 2) | (slot & 3)
        number = data[position + 4]
        comp_header = data[position + 6]
        if data[position + 5] != 1:
            return self.malformed()
        position += 8
        if index is None:
            if len(data) < position + 8 * number:
                raise ModelError("unknown eAxC with a short C-plane frame")
            return self.bump("UNKNOWN_EAXC", number, maybe=self.uncertain())
        for _ in range(number):
            if len(data) < position + 8:
                return self.cut_short()
            section = data[position:position + 8]
            if section[1] >> 3 & 1 or section[6] >> 7:
                return self.malformed()
            section_id = (section[0] << 4) | (section[1] >> 4)
            first_prb = ((section[1] & 3) << 8) | section[2]
            prbs = section[3]
            symbols = section[5] & 0xF
            beam_id = ((section[6] & 0x7F) << 8) | section[7]
            self.insert((index, section_id, tag), Entry(first_symbol, symbols, first_prb, prbs, self.slot_changes,
                                                        self.uncertain(), beam_id, comp_header))
            position += 8

    @staticmethod
    def group(key):
        """The four rows that a key can reach: eAxC index bits 3:0 and section_id[2:0] ^ {tag[0], 00}"""
        index, section_id, tag = key
        return index & 15, (section_id & 7) ^ ((tag & 1) << 2)

    def fits(self, key):
        """A new key finds a row of its group, moving others, when at most two keys of one
        eAxC index, three of two indices that share a row and four in all are in the rows"""
        count = [0] * 4
        for other, entry in list(self.sections.items()) + [(key, None)]:
            if self.group(other) == self.group(key) and (entry is None or not entry.stashed):
                count[other[0] >> 4] += 1
        return max(count) <= 2 and sum(count) <= 4 and \
            all(count[a] + count[b] <= 3 for a, b in SHARED_ROW)

    def insert(self, key, entry):
        if self.room_unknown and not self.uncertain():
            entry.maybe = True
            self.sections[key] = entry
            self.bump("CPLANE_SECTIONS", maybe=True)
            self.bump("SECTION_OVERFLOW", maybe=True)
            return
        if self.uncertain():
            if key in self.sections and not self.sections[key].maybe:
                raise ModelError("uncertain insert over a live entry %r" % (key,))
            self.sections[key] = entry
            self.bump("CPLANE_SECTIONS", maybe=True)
            return
        # A live key is replaced where it stands. Beyond the rows of its group a key goes to
        # the stash, which the model fills in the order of the frames, so a case keeps such
        # inserts on one link.
        if key in self.sections:
            entry.stashed = self.sections[key].stashed
        elif not self.fits(key):
            if any(other.maybe for other in self.sections.values()):
                raise ModelError("section %r may go to the stash among uncertain entries" % (key,))
            if sum(1 for other in self.sections.values() if other.stashed) >= STASH:
                return self.bump("SECTION_OVERFLOW")
            entry.stashed = True
        self.sections[key] = entry
        self.bump("CPLANE_SECTIONS")

    def parse_uplane(self, data, position, index):
        if len(data) < position + 4:
            raise ModelError("U-plane frame ends inside its header")
        timing = int.from_bytes(data[position + 2:position + 4], "big")
        subframe, slot, symbol = timing >> 12, (timing >> 6) & 0x3F, timing & 0x3F
        tag = ((subframe & 3) << 2) | (slot & 3)
        position += 4
        sections = 0
        while position < len(data):
            if len(data) < position + 6:
                if index is None:
                    raise ModelError("unknown eAxC frame cut inside a section header")
                return self.cut_short()
            header = data[position:position + 6]
            rb = header[1] >> 3 & 1
            prbs = header[3]
            width = code_width(header[4] >> 4)
            method = header[4] & 0xF
            if index is None:
                if rb or prbs == 0 or width < 6 or method != 1:
                    raise ModelError("malformed section in an unknown eAxC frame")
                sections += 1
                position += 6 + prbs * (3 * width + 1)
                if position > len(data):
                    raise ModelError("unknown eAxC frame cut inside a section")
                continue
            if rb or prbs == 0 or width < 6 or method != 1:
                return self.malformed()
            section_id = (header[0] << 4) | (header[1] >> 4)
            first_prb = ((header[1] & 3) << 8) | header[2]
            size = 3 * width + 1
            whole = min(prbs, (len(data) - position - 6) // size)
            cut = whole < prbs
            payload = data[position + 6:position + 6 + whole * size]
            position += 6 + prbs * size
            if cut:
                self.bump("MALFORMED", maybe=True)
            self.section(index, section_id, tag, symbol, first_prb, prbs, width, payload, header[4])
        if index is None:
            self.bump("UNKNOWN_EAXC", sections, maybe=self.uncertain())
            self.bump("UPLANE_SECTIONS", sections, maybe=True)

    def section(self, index, section_id, tag, symbol, first_prb, prbs, width, payload, comp_header):
        maybe = self.uncertain()
        if first_prb + prbs > self.carrier_prbs(index):
            self.bump("MALFORMED", maybe=maybe)
            self.bump("UPLANE_SECTIONS", maybe=True)
            return
        self.bump("UPLANE_SECTIONS", maybe=maybe)
        entry = self.sections.get((index, section_id, tag))
        if entry is not None and entry.maybe and not maybe:
            raise ModelError("certain lookup of an uncertain entry")
        if not maybe:
            self.touched_entries.add((index, section_id, tag))
        if entry is None or not (entry.first_symbol <= symbol <= entry.last_symbol) or \
                not (entry.first_prb <= first_prb and first_prb + prbs - 1 <= entry.last_prb):
            self.bump("UNKNOWN_SECTION", maybe=maybe)
            return
        if comp_header != entry.comp_header:
            self.bump("COMP_MISMATCH", maybe=maybe)
            return
        size = 3 * width + 1
        for offset in range(len(payload) // size):
            prb = payload[offset * size:(offset + 1) * size]
            mantissas = unpack_bits(prb[1:], width, 24)
            self.prb(index, tag, symbol, first_prb + offset, prb_words(width, prb[0] & 0xF, mantissas))

    def prb(self, index, tag, symbol, number, words):
        key = (index, tag, symbol, number // 16)
        slot = number % 16
        maybe = self.uncertain()
        tile = self.tiles.get(key)
        if self.mode == CERTAIN:
            met = tile if tile is not None else self.closed.get(key)
            if met is not None and (met.state == "open" or met.reason == "expired"):
                self.expiry_hazard(met)
        if tile is not None and tile.maybe and not maybe:
            raise ModelError("certain PRB for an uncertain tile %r" % (key,))
        if tile is not None and tile.state == "open":
            if (tile.must | tile.may) >> slot & 1:
                if maybe:
                    raise ModelError("uncertain duplicate")
                return self.bump("DUPLICATE_PRB")
            self.take(tile, slot, words)
            return
        if tile is not None:
            return self.bump("LATE_PRB", maybe=maybe and self.mode == CUT)
        age = self.tile_age()
        start, end = self.window
        for k, earliest, latest in self.recent:
            if k != key:
                continue
            fewest = self.strobe_at(start - MARGIN_NS) - latest
            most = self.strobe_at(end + MARGIN_NS) - earliest
            if most < age:
                return self.bump("LATE_PRB", maybe=maybe)
            if fewest < age:
                self.hazards.append("PRB for %r near the end of its late window" % (key,))
                return self.bump("LATE_PRB", maybe=maybe)
        if self.mode == RACE:
            raise ModelError("race PRB without its open tile")
        if len(self.tiles) >= TILES:
            if maybe:
                raise ModelError("uncertain tile overflow")
            return self.bump("TILE_OVERFLOW")
        if not maybe and key in self.tainted:
            raise ModelError("certain tile %r reuses the key of an uncertain one" % (key,))
        carrier = self.carrier_prbs(index)
        needed = sum(1 << s for s in range(16) if 16 * key[3] + s < carrier)
        first = max(self.strobes, self.strobe_at(self.window[0]))
        tile = Tile(key, needed, first, maybe, self.strobe_at(self.window[1] + MARGIN_NS))
        self.tiles[key] = tile
        self.take(tile, slot, words)

    def expiry_hazard(self, tile):
        """A tile may close by expiry up to a sweep after its strobe, so no PRB may meet that window"""
        if tile.race:
            return
        opens, closes = self.expiry_window(tile)
        start, end = self.window
        if opens - MARGIN_NS <= end and closes >= start:
            self.hazards.append("tile %r may expire from %.0f to %.0f ns while a PRB for it arrives from %.0f to %.0f ns"
                                % (tile.key, opens, closes, start, end))

    def take(self, tile, slot, words):
        tile.data[slot] = words
        if self.mode == CERTAIN:
            tile.must |= 1 << slot
            self.bump("PRBS_WRITTEN")
        elif self.mode == RACE:
            tile.may |= 1 << slot
            tile.race = True
            self.bump("PRBS_WRITTEN", maybe=True)
            self.bump("LATE_PRB", maybe=True)
        else:
            if not tile.maybe:
                raise ModelError("cut frame writes into a certain tile %r" % (tile.key,))
            tile.may |= 1 << slot
            self.bump("PRBS_WRITTEN", maybe=True)
        if tile.must == tile.needed:
            self.close(tile, "complete")
        elif tile.maybe and (tile.must | tile.may) == tile.needed:
            self.close(tile, "complete")

    # checks
    def counters(self):
        return [(name, address, self.count[name][0], self.count[name][1]) for name, address in COUNTERS]


def self_test():
    from fhr_frames import (CSection, USection, cplane_frame, expand, frame_beats, pack_bits,
                            prb_bytes, uplane_frame)

    failures = []
    checks = []

    def check(what, seen, wanted):
        checks.append(what)
        if seen != wanted:
            failures.append("%s: %r, expected %r" % (what, seen, wanted))

    # check bit packing by hand
    check("pack 6-bit", pack_bits([0x3F, 0x01, 0x20, 0x15], 6), bytes([0xFC, 0x18, 0x15]))
    check("pack 9-bit", pack_bits([0x1FF, 0x001], 9), bytes([0xFF, 0x80, 0x40]))
    check("unpack 9-bit", unpack_bits(bytes([0xFF, 0x80, 0x40]), 9, 2), [0x1FF, 0x001])
    check("pack 16-bit", pack_bits([0x8001, 0x7FFF], 16), bytes([0x80, 0x01, 0x7F, 0xFF]))

    # check expansion and saturation by hand
    check("6-bit -1 shift 3", expand(0x3F, 6, 3), -8)
    check("6-bit 31 shift 10", expand(31, 6, 10), 31744)
    check("6-bit 31 shift 11 saturates", expand(31, 6, 11), 32767)
    check("6-bit -32 shift 10", expand(0x20, 6, 10), -32768)
    check("6-bit -32 shift 11 saturates", expand(0x20, 6, 11), -32768)
    check("16-bit -1 shift 15", expand(0xFFFF, 16, 15), -32768)
    check("16-bit 1 shift 15 saturates", expand(1, 16, 15), 32767)
    check("16-bit 0x4000 shift 1 saturates", expand(0x4000, 16, 1), 32767)
    check("9-bit -256 shift 7", expand(0x100, 9, 7), -32768)
    check("9-bit -256 shift 8 saturates", expand(0x100, 9, 8), -32768)
    check("14-bit 8191 shift 2", expand(8191, 14, 2), 32764)

    # check a PRB's size and grid words
    mantissas = [(3 * i + 1) & 0x3F for i in range(24)]
    check("6-bit PRB size", len(prb_bytes(6, 2, mantissas)), 19)
    check("16-bit PRB size", len(prb_bytes(16, 0, [0] * 24)), 49)
    words = prb_words(6, 2, mantissas)
    check("word 0 element 0", words[0] & 0xFFFFFFFF, ((4 << 2) << 16) | (1 << 2))
    check("word 2 element 3 I", (words[2] >> 96) & 0xFFFF, expand(mantissas[22], 6, 2) & 0xFFFF)

    # check a U-plane frame's bytes and beats
    section = USection(0x123, 5, 6, [(2, mantissas, 0xA)])
    frame = uplane_frame(0x4321, 7, 3, 1, 9, [section], vlan_tci=0x0064)
    check("VLAN tag", frame[12:16], bytes([0x81, 0x00, 0x00, 0x64]))
    check("ethertype", frame[16:18], bytes([0xAE, 0xFE]))
    check("eCPRI first", frame[18:20], bytes([0x10, 0x00]))
    check("eAxC ID", frame[22:24], bytes([0x43, 0x21]))
    check("timing", frame[27:30], bytes([7, 0x30, 0x49]))
    check("section header", frame[30:36], bytes([0x12, 0x30, 0x05, 0x01, 0x61, 0x00]))
    check("udCompParam", frame[36], 0xA2)
    check("frame length", len(frame), 36 + 19)
    beats = frame_beats(frame)
    check("beats", len(beats), 7)
    check("beat 0 byte 0", beats[0][0] & 0xFF, 0x02)
    check("last keep", beats[-1][1:], (0x7F, True))

    # check one tile end to end
    model = Model()
    model.write(0x100 + 4 * 63, (1 << 31) | (2 << 24) | 0x4321)
    model.write(0x028, 20)
    model.frame(cplane_frame(0x4321, 7, 3, 3, 0, [CSection(0x123, 0, 0, 14)]))
    check("C-plane sections", model.count["CPLANE_SECTIONS"], [1, 1])
    prbs = [(15, [(i * 7 + p) & 0x3F or 1 for i in range(24)], 0) for p in range(16)]
    model.frame(uplane_frame(0x4321, 7, 3, 3, 13, [USection(0x123, 0, 6, prbs[:9])]))
    model.frame(uplane_frame(0x4321, 7, 3, 3, 13, [USection(0x123, 9, 6, prbs[9:])]))
    model.frame(uplane_frame(0x4321, 7, 3, 3, 13, [USection(0x123, 16, 6, prbs[:4])]))
    check("tiles", len(model.expected), 2)
    first = model.expected[0]
    check("tuser", first.tuser(), (15 << 15) | (63 << 9) | (13 << 5) | 0)
    check("complete", (first.flag, first.must), ("complete", 0xFFFF))
    check("saturated word", first.data[0][0] & 0xFFFF, 32767 if prbs[0][1][0] < 32 else 0x8000)
    model.frame(uplane_frame(0x4321, 7, 3, 3, 13, [USection(0x123, 3, 6, prbs[3:4])]))
    check("late", model.count["LATE_PRB"], [1, 1])
    check("second tile", (model.expected[1].must, model.expected[1].needed), (0xF, 0xF))

    # check expiry and duplicates
    model.frame(uplane_frame(0x4321, 7, 3, 3, 12, [USection(0x123, 0, 6, prbs[:3])]))
    model.frame(uplane_frame(0x4321, 7, 3, 3, 12, [USection(0x123, 2, 6, prbs[2:4])]))
    check("duplicate", model.count["DUPLICATE_PRB"], [1, 1])
    model.to_strobe(14)
    check("expired", (model.expected[-1].flag, model.expected[-1].must), ("expired", 0xF))
    check("expired count", model.count["TILES_EXPIRED"], [1, 1])
    check("section removed after two slot changes", len(model.sections), 1)
    model.to_strobe(28)
    check("sections", len(model.sections), 0)

    # check malformed and unknown frames
    model.frame(uplane_frame(0x4321, 7, 3, 3, 12, [USection(0x123, 0, 6, prbs[:1], rb=1)]))
    model.frame(uplane_frame(0x1111, 7, 3, 3, 12, [USection(1, 0, 6, prbs[:1]), USection(2, 1, 6, prbs[:1])]))
    check("malformed", model.count["MALFORMED"], [1, 1])
    check("unknown eAxC", model.count["UNKNOWN_EAXC"], [2, 2])
    model.frame(uplane_frame(0x4321, 7, 3, 3, 12, [USection(0x123, 0, 6, prbs[:1])]))
    check("unknown section", model.count["UNKNOWN_SECTION"], [1, 1])

    # check the compression header of a section and the query registers
    model.frame(cplane_frame(0x4321, 7, 3, 2, 0, [CSection(0x124, 0, 0, 14, beam_id=0x5A5A)], comp_header=0x91))
    model.write(SECTION_QUERY, query_key(63, 0x124, 14))
    check("query found", model.read_value(SECTION_RESULT), (0xC05A5A91, 0))
    model.write(SECTION_QUERY, query_key(63, 0x124, 13))
    check("query not found", model.read_value(SECTION_RESULT), (0x80000000, 0))
    model.write(SECTION_QUERY, 0x00FFFFFF, 0x1)
    check("query byte write", model.read_value(SECTION_QUERY), (query_key(63, 0x127, 13), 0))
    sections = model.count["UPLANE_SECTIONS"][0]
    written = model.count["PRBS_WRITTEN"][0]
    model.frame(uplane_frame(0x4321, 7, 3, 2, 5, [USection(0x124, 0, 6, prbs[:2]), USection(0x124, 2, 9, prbs[:1]),
                                                  USection(0x124, 8, 16, prbs[:1])]))
    check("mismatch", model.count["COMP_MISMATCH"], [2, 2])
    check("mismatch not written", model.count["PRBS_WRITTEN"][0], written + 1)
    model.frame(uplane_frame(0x4321, 7, 3, 2, 5, [USection(0x124, 0, 6, prbs[:1], comp_meth=2)]))
    model.frame(uplane_frame(0x4321, 7, 3, 2, 5, [USection(0x124, 19, 6, prbs[:2])]))
    model.frame(uplane_frame(0x4321, 7, 3, 2, 5, [USection(0x124, 18, 6, prbs[:1])]))
    check("mismatch after the header rules and the carrier", model.count["COMP_MISMATCH"], [3, 3])
    check("sections taken", model.count["UPLANE_SECTIONS"][0], sections + 4)
    model.frame(uplane_frame(0x4321, 7, 3, 2, 5, [USection(0x124, 0, 9, prbs[:2])]))
    check("mismatch never claims", (model.count["DUPLICATE_PRB"][0], model.count["PRBS_WRITTEN"][0]),
          (1, written + 3))

    # check registers
    check("SLVERR on VERSION", model.write(0x000, 1), 2)
    check("SLVERR on a hole", model.read_value(0x008), (0, 2))
    model.write(0x010, 0xFFFFFF80, 0x1)
    check("TILE_AGE byte write", model.read_value(0x010), (0, 0))

    for failure in failures:
        print("FAIL", failure)
    print("model self-test: %d passed, %d failed" % (len(checks) - len(failures), len(failures)))
    return not failures


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
