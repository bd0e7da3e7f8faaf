"""Lyndenor-FHR testbench cases"""

import math
import random
import sys

from fhr_case import (CFG, CORE, CORE_NS, HOLD, L1, L1_BEATS, LINK_BEATS, MAC, MAC_NS, RANDOM,
                      READY, SEEN_PRBS, CFG_EDGE, Case, extreme_prb, random_prb, slot_tag)
from fhr_frames import CSection, USection, line_cycles, prb_words
from fhr_model import (COUNTERS, CUT, MARGIN_NS, RACE, SWEEP_CYCLES, Expected, ModelError, Tile, query_key,
                       query_result)

MTU_PRBS = 77


def configure(case, carriers, eaxcs, tile_age=None, section_slots=None):
    """eaxcs is a list of (index, eAxC ID, carrier)"""
    for carrier, prbs in enumerate(carriers):
        if prbs != 273:
            case.write(0x020 + 4 * carrier, prbs)
    for index, eaxc_id, carrier in eaxcs:
        case.map_eaxc(index, eaxc_id, carrier)
    if tile_age is not None:
        case.write(0x010, tile_age)
    if section_slots is not None:
        case.write(0x014, section_slots)


def comp(width):
    """udCompHdr of block floating point at mantissa width W"""
    return (width & 0xF) << 4 | 1


def width_sections(first, widths):
    """A section ID per width, consecutive so that their rows spread over the groups"""
    return {width: (first + number) & 0xFFF for number, width in enumerate(widths)}


def chunks(first, last, size, rng=None, smallest=1):
    """Split PRBs first..last into pieces of at most size, random sizes when rng is given"""
    pieces = []
    start = first
    while start <= last:
        length = size if rng is None else rng.randint(smallest, size)
        end = min(last, start + length - 1)
        pieces.append((start, end - start + 1))
        start = end + 1
    return pieces


def line_rate_slot(case, slot, eaxcs, carriers, symbols, width, shuffle=True):
    """U-plane frames of one slot, out of order within each symbol"""
    rng = case.rng
    frames = []
    for symbol in symbols:
        pieces = []
        for index, eaxc_id, carrier in eaxcs:
            prbs = carriers[carrier]
            split = (prbs // 2) & ~15 or prbs
            ranges = [(section_id(index, slot, 0), 0, split - 1)]
            if split < prbs:
                ranges.append((section_id(index, slot, 1), split, prbs - 1))
            sections = []
            for sid, first, last in ranges:
                for start, count in chunks(first, last, MTU_PRBS):
                    sections.append(case.fragment(sid, start, count, width))
            if sum(s.num_prb for s in sections) <= MTU_PRBS:
                pieces.append((eaxc_id, sections))
            else:
                pieces.extend((eaxc_id, [s]) for s in sections)
        if shuffle:
            rng.shuffle(pieces)
        frames.extend((eaxc_id, symbol, sections) for eaxc_id, sections in pieces)
    return frames


def section_id(index, slot, part):
    # low bits 0 and 1 keep the pattern for which every live section fits
    return (index << 6 | (slot & 7) << 3 | part) & 0xFFF


def slot_cplane(case, slot, eaxcs, carriers, vlan=None):
    frames = []
    for index, eaxc_id, carrier in eaxcs:
        prbs = carriers[carrier]
        split = (prbs // 2) & ~15 or prbs
        sections = [CSection(section_id(index, slot, 0), 0, split, 14, beam_id=index)]
        if split < prbs:
            sections.append(CSection(section_id(index, slot, 1), split, prbs - split, 14, beam_id=index))
        frames.append((index, case.cplane(eaxc_id, slot, 0, sections, vlan=vlan)))
    return frames


def queue_slot(case, frames, vlan_links):
    """Assign U-plane frames to links in order, each to the least loaded link"""
    load = list(case.link_cycles)
    for eaxc_id, symbol, sections in frames:
        link = min(range(4), key=lambda l: load[l])
        vlan = 0x0064 + link if link in vlan_links else None
        frame = case.uplane(eaxc_id, case.current_slot, symbol, sections, vlan=vlan)
        case.send(link, frame)
        load[link] += line_cycles(frame)


# workload: four links at line rate with 6-bit mantissas
def workload(rng):
    case = Case("workload", rng)
    carriers = [273, 106, 51, 24]
    eaxcs = [(0, 0x0A00, 0), (1, 0x0A01, 1), (2, 0x0A02, 2), (3, 0x0A03, 3)]
    slots = 2
    case.log("configure")
    configure(case, carriers, eaxcs)

    # size the symbol so that a slot's traffic fills 85% of the links
    trial = Case("trial", random.Random(1))
    trial.current_slot = 1
    queue_slot(trial, line_rate_slot(trial, 1, eaxcs, carriers, range(14), 6), (0, 1))
    busiest = max(sum(line_cycles(f[1]) for f in trial.pending[l] if f[0] == "frame") for l in range(4))
    period = int(math.ceil(busiest * MAC_NS / 0.85 / 14 / CORE_NS / 10.0)) * 10
    case.start_strobes(period, first=13)

    case.log("C-plane slot 0")
    for index, frame in slot_cplane(case, 0, eaxcs, carriers, vlan=0x0064):
        case.send(index, frame)
    case.release()
    case.wait_links()

    # the second slot's first and last symbols follow the first slot's traffic at once
    case.wait_strobe(14)
    for slot, symbols in enumerate((range(14), (0, 13))):
        case.log("slot %d" % slot)
        if slot + 1 < slots:
            for index, frame in slot_cplane(case, slot + 1, eaxcs, carriers):
                case.send(index, frame)
        case.current_slot = slot
        queue_slot(case, line_rate_slot(case, slot, eaxcs, carriers, symbols, 6), (0, 1))
        case.release()
        case.wait_links(margin_ns=300, timeout_us=200)
        case.before_strobe(14 * (slot + 2))

    case.log("drain")
    case.settle()
    case.log("counters")
    case.counters(status=0)
    return case


# capacity: links faster than line rate, so that the block saturates
def capacity(rng):
    case = Case("capacity", rng)
    carriers = [256, 256, 256, 256]
    eaxcs = [(5, 0x0B05, 0), (6, 0x0B06, 1), (7, 0x0B07, 2)]
    case.mac_period(1600)
    case.log("configure")
    configure(case, carriers, eaxcs, tile_age=55, section_slots=3)
    case.start_strobes(2000, first=0)

    case.log("C-plane")
    for index, frame in slot_cplane(case, 1, eaxcs, carriers):
        case.send(index % 4, frame)
    case.release()
    case.wait_links()

    case.log("U-plane")
    case.current_slot = 1
    frames = line_rate_slot(case, 1, eaxcs, carriers, range(6), 6)
    queue_slot(case, frames, ())
    total = sum(carriers[c] for _, _, c in eaxcs) * 6
    case.command("MEASURE", total * 15 // 100, total * 85 // 100)
    case.release()
    case.before_strobe(14)
    case.settle(timeout_us=100)
    case.log("counters")
    case.counters(status=0)
    return case


def mixed_symbol(case, eaxc_id, slot, symbol, ranges, extreme=0.2, largest=24):
    """Sections of random widths and sizes, one to three to a frame, out of order; each range
    gives the section of every width"""
    rng = case.rng
    sections = []
    for sections_of, first, last in ranges:
        for start, count in chunks(first, last, largest, rng):
            width = rng.choice(sorted(sections_of))
            sid = sections_of[width]
            prbs = []
            for _ in range(count):
                high = rng.randrange(16)
                if rng.random() < extreme:
                    prbs.append(extreme_prb(rng, width, rng.randrange(16), high))
                else:
                    prbs.append(random_prb(rng, width, high=high))
            sections.append(USection(sid, start, width, prbs, sym_inc=rng.randrange(2),
                                     reserved=rng.randrange(256)))
    rng.shuffle(sections)
    frames = []
    while sections:
        take = min(len(sections), rng.randint(1, 3))
        group, sections = sections[:take], sections[take:]
        vlan = rng.choice([None, rng.randrange(1 << 16)])
        frames.append(case.uplane(eaxc_id, slot, symbol, group, vlan=vlan, first_byte=rng.randrange(256),
                                  payload_size=rng.randrange(1 << 16)))
    return frames


def piece(case, sections_of, first, count, width, prbs=None):
    return case.fragment(sections_of[width], first, count, width, prbs=prbs)


def send_random(case, frames, links=(0, 1, 2, 3)):
    for frame in frames:
        case.send(case.rng.choice(links), frame)


# formats: widths, VLAN, fragments, numSymbol, largest tags, adjacent slots
def formats(rng):
    case = Case("formats", rng)
    carriers = [273, 40, 105, 16]
    eaxcs = [(63, 0xFFFF, 0), (0, 0x0001, 1), (1, 0x0102, 2), (2, 0x0203, 3), (3, 0x8000, 1)]
    ids = {index: eaxc_id for index, eaxc_id, _ in eaxcs}
    case.log("configure")
    configure(case, carriers, eaxcs, tile_age=10, section_slots=3)
    case.start_strobes(800, first=1)

    # a section of each width, since the C-plane frame gives its sections one udCompHdr
    case.log("widths C-plane")
    slot = 21
    beam = lambda: case.rng.getrandbits(15)
    low = width_sections(0x101, range(6, 14))
    high = width_sections(0x111, range(6, 14))
    wide = width_sections(0x007, range(6, 17))
    single = width_sections(0x000, range(6, 17))
    for width in range(6, 14):
        fields = dict(vlan=5, first_byte=0xFF, payload_size=3) if width == 6 else {}
        case.send(0, case.cplane(ids[0], slot, 0, [CSection(low[width], 0, 20, 14, re_mask=0x5A5,
                                                            beam_id=0x7FFF if width == 6 else beam()),
                                                   CSection(high[width], 20, 20, 14, sym_inc=1, beam_id=beam())],
                                 comp_header=comp(width), **fields))
    for width in range(6, 17):
        case.send(1, case.cplane(ids[1], slot, 0, [CSection(wide[width], 0, 0, 14, beam_id=beam())],
                                 comp_header=comp(width)))
        case.send(2, case.cplane(ids[3], slot, 7, [CSection(single[width], 0, 40, 0, beam_id=beam())], vlan=0xFFFF,
                                 comp_header=comp(width)))
    case.release()
    case.wait_links()

    case.log("widths U-plane")
    frames = []
    for symbol in range(4):
        frames += mixed_symbol(case, ids[0], slot, symbol, [(low, 0, 19), (high, 20, 39)])
    for symbol in (4, 5):
        frames += mixed_symbol(case, ids[1], slot, symbol, [(wide, 0, 104)], extreme=0.5)
    frames += mixed_symbol(case, ids[3], slot, 7, [(single, 0, 39)])
    case.rng.shuffle(frames)
    send_random(case, frames)
    case.send(3, case.uplane(ids[3], slot, 8, [piece(case, single, 0, 4, 8)]))
    case.release()
    case.settle()
    assert case.model.count["UNKNOWN_SECTION"] == [1, 1]

    # let each needed slot of a carrier's last block arrive last, once per tile
    case.log("last blocks")
    for index, first, needed, symbols, sections_of in ((1, 96, 9, (0, 1, 2, 3, 6, 7, 8, 9, 10), wide),
                                                        (0, 32, 8, range(4, 12), high)):
        widths = sorted(sections_of)
        for slot_last, symbol in zip(range(needed), symbols):
            early = [piece(case, sections_of, first + start, count, widths[(slot_last + start) % len(widths)])
                     for start, count in ((0, slot_last), (slot_last + 1, needed - slot_last - 1)) if count]
            case.send(slot_last % 2, case.uplane(ids[index], slot, symbol, early))
            case.gap(2 + slot_last % 2, 60)
            case.send(2 + slot_last % 2, case.uplane(ids[index], slot, symbol,
                                                     [piece(case, sections_of, first + slot_last, 1, widths[-1])]))
    case.release()
    case.settle()
    assert all(e.flag == "complete" for e in case.model.expected[-17:])

    # the largest key and beam ID read back through the query registers
    case.log("largest tags")
    slot = 15
    assert slot_tag(slot) == 15
    largest = width_sections(0xFF5, range(6, 17))
    for width, sid in largest.items():
        case.send(3, case.cplane(ids[63], slot, 0, [CSection(sid, 0, 0, 14, beam_id=0x7FFF if width == 16 else beam())],
                                 comp_header=comp(width)))
    case.release()
    case.wait_links()
    case.query(63, 0xFFF, 15)
    frames = mixed_symbol(case, ids[63], slot, 13, [(largest, 0, 272)], largest=40)
    send_random(case, frames)
    case.release()
    case.settle()

    # send the largest tag again, once with each port held
    # send the largest tag again on each port, while the other port is held inside a tile
    case.write(0x010, 1)
    last = piece(case, largest, 272, 1, 16, prbs=[extreme_prb(case.rng, 16, 15)])
    for port in (0, 1):
        case.next_strobe(2)
        case.log("largest on port %d" % port)
        case.l1_ready(HOLD)
        for block in range(2):
            case.send(block, case.uplane(ids[63], slot, 12, [piece(case, largest, 16 * (2 * port + block), 16, 6)]))
        case.release()
        case.wait_links()
        case.wait_ns(300)
        case.l1_ready(READY if port == 0 else HOLD, HOLD if port == 0 else READY)
        case.wait_ns(300)
        case.send(2, case.uplane(ids[63], slot, 13, [last]))
        case.release()
        case.wait_links()
        case.wait_ns(300)
        case.l1_ready(READY)
        case.settle()
    case.next_strobe(1)
    case.send(1, case.uplane(ids[63], slot, 13, [piece(case, largest, 256, 3, 7)]))
    case.release()
    case.wait_links()
    case.next_strobe(2)
    case.settle()
    case.command("MAX_TAGS")

    case.log("adjacent slots")
    case.write(0x010, 10)
    slot = 30
    sid = 0x055
    assert slot_tag(slot) != slot_tag(slot + 1)
    case.send(3, case.cplane(ids[2], slot, 0, [CSection(sid, 0, 16, 14, beam_id=beam())], comp_header=comp(9)))
    case.release()
    case.wait_links()
    early = []
    late = []
    for symbol in range(14):
        pieces = [case.uplane(ids[2], slot, symbol, [case.fragment(sid, start, count, 9)])
                  for start, count in chunks(0, 15, 6, case.rng, 2)]
        (early if symbol < 7 else late).extend(pieces)
    for number, frame in enumerate(early):
        case.send(number % 2, frame)
    case.release()
    case.wait_links()

    # send the next slot's C-plane among this slot's last fragments, and its U-plane once the
    # section is in the table, while those fragments still arrive
    following = []
    for symbol in range(14):
        following += [case.uplane(ids[2], slot + 1, symbol, [case.fragment(sid, start, count, 14)])
                      for start, count in chunks(0, 15, 6, case.rng, 2)]
    case.send(2, case.cplane(ids[2], slot + 1, 0, [CSection(sid, 0, 16, 14, beam_id=beam())], comp_header=comp(14)))
    for number, frame in enumerate(late):
        case.send((0, 1, 3)[number % 3], frame)
    case.gap(2, 60)
    for number, frame in enumerate(following):
        case.send(2, frame)
    case.release()
    before = case.link_free[2] - sum(line_cycles(f) for f in following) * case.mac_ns
    assert max(case.link_free[0], case.link_free[1], case.link_free[3]) > before + 300
    case.settle()

    case.log("counters")
    assert case.model.count["LATE_PRB"] == [0, 0] and case.model.count["DUPLICATE_PRB"] == [0, 0]
    case.counters(status=0)
    return case


# sections: 512 live sections, replacement, removal, unknown, malformed, overflow
def sections(rng):
    case = Case("sections", rng)
    case.log("configure")
    carriers = [273, 64, 100, 16]
    eaxcs = [(index, 0x2000 + 97 * index, 3) for index in range(64)]
    configure(case, carriers, eaxcs, tile_age=4, section_slots=1)
    case.start_strobes(1000, first=1)
    ids = {index: eaxc_id for index, eaxc_id, _ in eaxcs}
    slot = 9
    symbol = 5

    # Each eAxC takes one random width, and four take a udCompHdr that no U-plane section
    # carries, so that every section of theirs is dropped.
    case.log("512 sections")
    tag = slot_tag(slot)
    widths = {index: rng.randrange(6, 17) for index in range(64)}
    headers = {index: comp(widths[index]) for index in range(64)}
    odd = [value for value in range(256) if value not in {comp(width) for width in range(6, 17)}]
    foreign = rng.sample(range(64), 4)
    for index in foreign:
        headers[index] = rng.choice(odd)
    for index in range(64):
        frame = case.cplane(ids[index], slot, symbol, [CSection(sid, 2 * sid, 2, 1, beam_id=rng.getrandbits(15))
                                                       for sid in range(8)], vlan=index if index & 1 else None,
                            comp_header=headers[index])
        case.send(index % 4, frame)
    case.release()

    # queries of absent keys wait while the inserts fall behind the four links
    for _ in range(3):
        case.query(rng.randrange(64), 8 + rng.randrange(8), tag)
    case.wait_links(margin_ns=300)
    assert len(case.model.sections) == 512
    case.counters(status=0)

    # Sections of other widths on every link, among the matched ones, for one random section
    # each of 16 eAxCs. Queries meanwhile read both ways, the odd headers and two absent keys.
    case.log("512 matched")
    sent = []
    for index in range(64):
        for half in range(2):
            group = [case.fragment(sid, 2 * sid, 2, widths[index]) for sid in range(4 * half, 4 * half + 4)]
            sent.append(((index + half) % 4, case.uplane(ids[index], slot, symbol, group)))
    for number, index in enumerate(rng.sample([i for i in range(64) if i not in foreign], 16)):
        others = [width for width in range(6, 17) if width != widths[index]]
        group = [case.fragment(sid, 2 * sid, 2, rng.choice(others)) for sid in rng.sample(range(8), 1 + number % 3)]
        sent.insert(rng.randrange(len(sent) + 1), (number % 4, case.uplane(ids[index], slot, symbol, group)))
    for link, frame in sent:
        case.send(link, frame)
    case.release()
    for index in foreign + rng.sample(range(64), 20):
        case.query(index, rng.randrange(8), tag)
    case.query(rng.randrange(64), 8 + rng.randrange(8), tag)
    case.query(rng.randrange(64), rng.randrange(8), tag ^ 1)
    case.settle()
    assert case.model.count["UNKNOWN_SECTION"] == [0, 0]
    assert case.model.count["COMP_MISMATCH"][0] == 4 * 8 + sum(1 + number % 3 for number in range(16))
    case.counters(status=0)

    # the new entries give their own beam ID and udCompHdr, and a section that misses their
    # symbols is unknown whatever its width
    case.log("replace")
    for index in range(8):
        case.send(index % 4, case.cplane(ids[index], slot, 6, [CSection(0, 0, 4, 1, beam_id=rng.getrandbits(15))],
                                         comp_header=comp(10)))
    case.release()
    case.wait_links()
    for index in range(8):
        case.query(index, 0, tag)
    for index in range(8):
        case.send(index % 4, case.uplane(ids[index], slot, 5, [case.fragment(0, 0, 2, (10, 7)[index % 2])]))
        case.send((index + 1) % 4, case.uplane(ids[index], slot, 6, [case.fragment(0, 0, 4, 10)]))
    case.release()
    case.wait_links()

    case.log("unknown")
    fresh = [case.fragment(1, 2, 2, 7)]
    case.send(0, case.uplane(ids[9], slot, 5, [case.fragment(9, 2, 2, 7)]))
    case.send(1, case.uplane(ids[9], slot + 1, 5, fresh))
    case.send(2, case.uplane(ids[9], slot, 4, fresh))
    case.send(3, case.uplane(ids[9], slot, 5, [case.fragment(1, 1, 2, 7)]))
    case.send(0, case.uplane(ids[9], slot, 5, [case.fragment(1, 3, 2, 7)]))
    case.send(1, case.uplane(ids[10], slot, 5, [case.fragment(8, 2, 2, 7), case.fragment(9, 4, 3, 7)]))
    case.send(2, case.uplane(0x7777, slot, 5, [case.fragment(1, 2, 2, 7), case.fragment(2, 4, 2, 9)]))
    case.send(3, case.cplane(0x7778, slot, 5, [CSection(3, 0, 1, 1), CSection(4, 0, 1, 1), CSection(5, 0, 1, 1)]))
    case.release()
    case.wait_links()
    assert case.model.count["UNKNOWN_EAXC"] == [5, 5]

    # look up a matched section just after the slot change that removes it
    case.log("removal")
    case.write(0x014, 0)
    unknown = case.model.count["UNKNOWN_SECTION"][0]
    case.before_strobe(14)
    case.wait_strobe(14)
    assert not case.model.sections
    case.wait_ns(100)
    case.send(1, case.uplane(ids[20], slot, symbol, [case.fragment(0, 0, 2, widths[20]),
                                                     case.fragment(7, 14, 2, widths[20])]))
    case.release()
    case.wait_links()
    assert case.model.count["UNKNOWN_SECTION"] == [unknown + 2] * 2
    for index, sid in ((20, 0), (20, 7), (0, 0), (foreign[0], 3)):
        assert case.query(index, sid, tag) is None

    case.log("malformed")
    malformed_frames(case, ids, slot)
    case.release()
    case.wait_links()
    case.next_strobe(4)
    case.settle()
    case.counters(status=0, relations=case.drained_relations())

    case.log("overflow")
    case.write(0x014, 1)
    inserted = case.model.count["CPLANE_SECTIONS"][0]
    dropped = case.model.count["SECTION_OVERFLOW"][0]
    case.model.room_unknown = True
    offered = 0
    case.command("STALLS", 1)
    for index in range(64):
        for half in range(2):
            group = [CSection(sid, 0, 1, 1) for sid in range(8 * half, 8 * half + 8)]
            case.send(index % 4, case.cplane(ids[index], slot + 2, 0, group), gap=40)
            offered += len(group)

    # While the inserts fall behind, a query reads 0 until it is done, also after one that
    # found its key.
    case.release()
    for number in range(8):
        case.wait_ns(100)
        case.query(*((5, 0x7FF), (11, 0x30))[number % 2], tag)
    case.wait_links(timeout_us=200)
    case.command("STALLS", 0)
    case.model.room_unknown = False
    case.counters(status=0, override={
        "CPLANE_SECTIONS": (inserted + dropped + offered, inserted + 1, inserted + offered - 1, 2 << 4),
        "SECTION_OVERFLOW": (0, dropped + 1, dropped + offered - 1, 0),
    })

    # a longer lifetime keeps the section of the malformed step, written one slot change ago,
    # past the next change
    case.log("longer lifetime")
    case.write(0x014, 3)
    case.before_strobe(28)
    case.wait_strobe(28)

    # inserts that meet the sweep of the table after the slot change, into a table whose
    # room is not known
    case.model.room_unknown = True
    case.send(1, case.cplane(ids[12], slot + 3, 0, [CSection(sid, 0, 1, 1) for sid in range(24)]))
    case.release()
    case.model.room_unknown = False
    case.wait_ns(100)
    case.send(0, case.uplane(ids[11], slot, 10, [case.fragment(0x30, 0, 16, 8)]))
    case.release()
    case.settle()
    return case


def malformed_frames(case, ids, slot):
    rng = case.rng
    eaxc = ids[11]
    case.send(0, case.cplane(eaxc, slot, 0, [CSection(0x30, 0, 16, 14)], comp_header=comp(8)))
    case.send(0, case.cplane(eaxc, slot, 0, [CSection(0x38, 0, 16, 14)], comp_header=comp(9)))
    case.send(0, case.cplane(eaxc, slot, 0, [CSection(0x39, 0, 0, 14)], comp_header=comp(6)))
    case.release()
    case.wait_links()
    good = lambda count=2, first=0: [case.fragment(0x30, first, count, 8)]
    bad = [
        case.cplane(eaxc, slot, 0, [CSection(0x31, 0, 16, 14)], ethertype=0x0800),
        case.cplane(eaxc, slot, 0, [CSection(0x31, 0, 16, 14)], revision=2),
        case.cplane(eaxc, slot, 0, [CSection(0x31, 0, 16, 14)], c_bit=1),
        case.cplane(eaxc, slot, 0, [CSection(0x31, 0, 16, 14)], message=5),
        case.cplane(eaxc, slot, 0, [CSection(0x31, 0, 16, 14)], section_type=3),
        case.cplane(eaxc, slot, 0, [CSection(0x32, 0, 16, 14), CSection(0x33, 0, 16, 14, rb=1)]),
        case.cplane(eaxc, slot, 0, [CSection(0x34, 0, 16, 14), CSection(0x35, 0, 16, 14),
                                    CSection(0x36, 0, 16, 14, ef=1)], vlan=3),
        case.uplane(eaxc, slot, 1, good(2, 0) + [USection(0x30, 2, 8, [random_prb(rng, 8)], rb=1)]),
        case.uplane(eaxc, slot, 2, [USection(0x30, 0, 8, [random_prb(rng, 8)], comp_meth=0)]),
        case.uplane(eaxc, slot, 2, [USection(0x30, 0, 8, [random_prb(rng, 8)], comp_meth=2)]),
        case.uplane(eaxc, slot, 2, [USection(0x30, 0, 5, [random_prb(rng, 5)])]),
        case.uplane(eaxc, slot, 2, [USection(0x30, 0, 1, [random_prb(rng, 1)])]),
        case.uplane(eaxc, slot, 3, good(3, 0) + [USection(0x30, 3, 8, [], num_prb=0)]),
        case.uplane(eaxc, slot, 4, good(2, 14), vlan=7),
        case.uplane(eaxc, slot, 4, good(3, 0) + [USection(0x30, 14, 8, [random_prb(rng, 8)] * 3)]),
        case.uplane(eaxc, slot, 4, [USection(0x39, 15, 8, [random_prb(rng, 8)] * 2)]),
    ]
    for number, frame in enumerate(bad):
        case.send(number % 4, frame)

    # frames that end inside a PRB, at every byte of a word, inside a section header and
    # before the sections that they announce
    prbs = [random_prb(rng, 9) for _ in range(5)]
    whole = len(case.uplane(eaxc, slot, 5, [USection(0x38, 0, 9, prbs)]))
    for cut in range(8):
        case.send(cut % 4, case.uplane(eaxc, slot, 5 + cut, [USection(0x38, 0, 9, prbs)],
                                       truncate=whole - 28 - 3 * cut))
    case.send(1, case.uplane(eaxc, slot, 13, good(2, 8), tail=bytes(3)))
    case.send(2, case.cplane(eaxc, slot, 0, [CSection(0x37, 0, 16, 14)], number=3))

    # a frame shorter than its addresses right after one whose many short sections keep the
    # section walker busy past its end
    many = [USection(0x39, prb, 6, [random_prb(rng, 6)]) for prb in range(12)]
    case.send(3, case.uplane(eaxc, slot, 0, many))
    case.send(3, bytes(range(12)))
    case.send(3, case.uplane(eaxc, slot, 2, good(2, 4)))


# lifecycle: expiry, expiry against writes, back-pressure, late and duplicate PRBs, overflow
def lifecycle(rng):
    case = Case("lifecycle", rng)
    case.log("configure")
    carriers = [273, 40, 16, 273]
    eaxcs = [(index, 0x3000 + index, (0, 1, 2)[index % 3]) for index in range(24)]
    configure(case, carriers, eaxcs, tile_age=2, section_slots=3)
    case.start_strobes(700, first=1)
    ids = {index: eaxc_id for index, eaxc_id, _ in eaxcs}
    slot = 3
    sid = lambda index: 0x40 + (index & 7)

    def refresh(widths=None):
        widths = widths or {}
        for index in range(24):
            case.send(index % 4, case.cplane(ids[index], slot, 0, [CSection(sid(index), 0, 0, 14)],
                                             comp_header=comp(widths.get(index, 6))))
        case.release()
        case.wait_links()

    refresh({2: 11})

    case.log("expiry")
    case.next_strobe()
    for symbol in range(3):
        case.send(symbol, case.uplane(ids[1], slot, symbol, [case.fragment(sid(1), 3, 5 + symbol, 6)]))
    case.send(3, case.uplane(ids[2], slot, 0, [case.fragment(sid(2), 0, 16, 11)]))
    case.release()
    case.wait_links()
    case.next_strobe(3)
    case.settle()
    case.counters(status=0)

    # overlap the steps: each strobe allocates one tile and races the expiry of the one before
    case.log("expiry vs writes")
    refresh()
    tile_age = 2
    steps = 10
    key = lambda step: (3 + 3 * (step % 7), step // 7 + 3)
    case.next_strobe()
    base = case.model.strobes
    for step in range(steps + 1):
        if step:
            case.wait_strobe(base + step, margin=5)
        if step < steps:
            index, symbol = key(step)
            case.send(step % 4, case.uplane(ids[index], slot, symbol, [case.fragment(sid(index), 0, 3, 6)]))
            case.release()
        if step:
            index, symbol = key(step - 1)
            case.wait_ns(case.strobe_ns() - 100 + 10 * (step - 1))
            case.send((step + 2) % 4, case.uplane(ids[index], slot, symbol,
                                                  [case.fragment(sid(index), 3, 13, 6)]), mode=RACE)
            case.release()
    case.wait_links(margin_ns=100)
    case.next_strobe()
    case.settle()
    case.counters(status=0, relations=race_relations(case))

    # the tiles have closed a sweep after their last strobe, and are counted a queueing delay later
    case.log("expiry bounds")
    refresh()
    case.next_strobe()
    start = case.model.strobes
    for step in range(3):
        index = 4 + 3 * step
        case.send(step, case.uplane(ids[index], slot, 5, [case.fragment(sid(index), 0, 5, 6)]))
    case.release()
    case.wait_strobe(start + tile_age)
    case.wait_ns(SWEEP_CYCLES * CORE_NS + MARGIN_NS + 5)
    for step in range(3):
        index = 4 + 3 * step
        case.gap(step + 1, 4 * step)
        case.send(step + 1, case.uplane(ids[index], slot, 5, [case.fragment(sid(index), 5, 11, 6)]))
    case.release()
    case.counters()
    case.settle()
    case.counters(status=0, relations=case.drained_relations())

    case.log("back-pressure")
    refresh({2: 8, 4: 8, 7: 8})
    case.l1_ready(HOLD)
    case.next_strobe()
    for symbol in range(4):
        case.send(symbol, case.uplane(ids[2], slot, 6 + symbol, [case.fragment(sid(2), 0, 16, 8)]))
    case.send(0, case.uplane(ids[4], slot, 6, [case.fragment(sid(4), 0, 12, 8)]))
    case.send(1, case.uplane(ids[7], slot, 6, [case.fragment(sid(7), 20, 9, 8)]))
    case.release()
    case.wait_links()
    case.send(2, case.uplane(ids[2], slot, 6, [case.fragment(sid(2), 5, 1, 8)]))
    case.release()
    case.wait_links()
    case.next_strobe(3)
    case.wait_ns(200)
    case.counters(status=6, relations=case.held_relations())
    case.l1_ready(READY)
    case.settle()
    case.counters(status=0)

    case.log("late")
    refresh({5: 8, 8: 8})
    case.write(0x010, 20)
    case.next_strobe()
    case.send(0, case.uplane(ids[5], slot, 9, [case.fragment(sid(5), 0, 16, 8)]))
    case.send(1, case.uplane(ids[8], slot, 9, [case.fragment(sid(8), 0, 16, 8)]))
    case.release()
    case.settle()
    case.send(2, case.uplane(ids[5], slot, 9, [case.fragment(sid(5), 7, 2, 8)]))
    case.release()
    case.wait_links()
    for number in range(33):
        index = 9 + number % 12
        case.send(number % 4, case.uplane(ids[index], slot, 10 + number // 12, [case.fragment(sid(index), 0, 16, 6)]))
    case.release()
    case.settle()
    case.send(3, case.uplane(ids[5], slot, 9, [case.fragment(sid(5), 7, 2, 8)]))
    case.send(0, case.uplane(ids[8], slot, 9, [case.fragment(sid(8), 7, 2, 8)]))
    case.release()
    case.settle()
    assert case.model.count["LATE_PRB"][0] >= 3
    case.write(0x010, 2)
    case.next_strobe(3)
    case.settle()
    case.counters(status=0)

    case.log("duplicates")
    refresh({1: 9})
    case.write(0x010, 6)
    case.next_strobe()
    case.send(0, case.uplane(ids[1], slot, 11, [case.fragment(sid(1), 0, 6, 9),
                                               case.fragment(sid(1), 4, 4, 9)]))
    case.release()
    case.wait_links()
    case.send(1, case.uplane(ids[1], slot, 11, [case.fragment(sid(1), 3, 1, 9)]))
    twin = case.uplane(ids[1], slot, 11, [case.fragment(sid(1), 8, 6, 9)])
    case.send(2, twin)
    case.send(3, twin)
    case.release()
    case.wait_links()
    case.send(0, case.uplane(ids[1], slot, 11, [case.fragment(sid(1), 14, 2, 9)]))
    case.release()
    case.settle()
    assert case.model.count["DUPLICATE_PRB"][0] == 9
    case.counters(status=0)

    case.log("two links")
    refresh()
    case.next_strobe()
    for step in range(16):
        index, symbol = 12 + step % 8, (7, 13)[step // 8]
        first = case.uplane(ids[index], slot, symbol, [case.fragment(sid(index), 0, 8, 6)],
                            vlan=(1 if step & 4 else None))
        second = case.uplane(ids[index], slot, symbol, [case.fragment(sid(index), 8, 8, 6)],
                             vlan=(2 if step & 8 else None))
        links = (step % 4, (step + 1 + step // 4) % 4)
        if links[1] == links[0]:
            links = (links[0], (links[0] + 1) % 4)
        if step & 1:
            case.gap(links[1], 1)
        case.send(links[0], first)
        case.send(links[1], second)
        case.release()
        case.wait_links(margin_ns=100)
    case.settle()
    case.counters(status=0)

    # four fragments of one new tile that reach the core in consecutive cycles
    case.log("four links")
    case.next_strobe()
    for step in range(8):
        index, symbol = 20 + step % 4, (7, 13)[step // 4]
        for link in range(4):
            quarter = (link + step) % 4
            vlan = 3 if step % 4 == 2 and link & 1 else None
            if step % 4 == 3 and link >= 2:
                case.gap(link, link - 1)
            case.send(link, case.uplane(ids[index], slot, symbol, [case.fragment(sid(index), 4 * quarter, 4, 6)],
                                        vlan=vlan))
        case.release()
        case.wait_links(margin_ns=100)
    case.settle()
    case.counters(status=0)

    case.log("tile overflow")
    refresh()
    overflow_age = 6
    case.write(0x010, overflow_age)
    case.next_strobe()
    start = case.model.strobes
    assert case.model.in_use() == 0
    for frame_number in range(12):
        index = 3 + 3 * (frame_number % 7)
        symbol = frame_number // 7 + 5
        group = [case.fragment(sid(index), 16 * block, 1, 6) for block in range(17)]
        case.send(0, case.uplane(ids[index], slot, symbol, group))
    case.release()
    case.wait_links()
    assert case.model.count["TILE_OVERFLOW"][0] == 12
    case.counters(status=192)
    if case.now + MARGIN_NS > case.strobe_time(start + overflow_age):
        raise ModelError("lifecycle: the full tile table may expire before its counters are read")
    case.before_strobe(start + overflow_age)
    case.wait_strobe(max(tile.allocated_late for tile in case.model.tiles.values()) + overflow_age + 1)
    case.settle(timeout_us=100)
    case.counters(status=0)
    return case


def race_relations(case):
    """A PRB that races its tile's expiry is written or late, never both"""
    late = case.model.count["LATE_PRB"][1]
    written = case.model.count["PRBS_WRITTEN"][0]
    relations = case.drained_relations()
    relations["LATE_PRB"] = (late + written, SEEN_PRBS, True, None)
    return relations


# AXI4-Lite: every register, SLVERR, strobes, handshake orders, configuration reset
def axi(rng):
    case = Case("axi", rng)
    case.log("reset values")
    for address in (0x000, 0x004, 0x010, 0x014, 0x020, 0x024, 0x028, 0x02C, 0x030, 0x034, 0x300):
        case.read(address)
    for name, address in COUNTERS:
        case.read_counter(name, exact=0)
    for index in range(64):
        case.read(0x100 + 4 * index)

    case.log("holes")
    for address in (0x008, 0x00C, 0x018, 0x01C, 0x038, 0x0FC, 0x234, 0x2FC, 0x304, 0x400, 0xFFC):
        case.read(address)
        case.write(address, 0xFFFFFFFF)
    for address in (0x000, 0x004, 0x034, 0x200, 0x21C, 0x22C, 0x230, 0x300):
        case.write(address, 0x12345678)
        case.read(address)

    case.log("fields")
    for address, value in ((0x010, 0xFFFFFFFF), (0x014, 0xFFFFFFFF), (0x020, 0xFFFFFFFF), (0x02C, 0x00000111),
                           (0x030, 0xFFFFFFFF), (0x100, 0xFFFFFFFF), (0x1FC, 0x7CFF1234), (0x180, 0x01000ABC)):
        case.write(address, value)
        case.read(address)

    case.log("byte strobes")
    for lane in range(4):
        case.write(0x104, 0x11111111 * (lane + 2), 1 << lane)
        case.read(0x104)
    case.write(0x024, 0x0000FF0F, 0x2)
    case.read(0x024)
    case.write(0x024, 0x00000000, 0x0)
    case.read(0x024)
    for lane in range(3):
        case.write(0x030, 0x00A5A5A5 ^ 0xFF << 8 * lane, 1 << lane)
        case.read(0x030)

    case.log("handshakes")
    for variant in range(1, 4):
        case.write(0x108, 0x80000100 + variant, variant=variant)
        case.read(0x108, variant=variant)
    case.write_read(0x108, 0x81000200)
    case.read(0x108)
    case.write_read(0x010, 0x25)
    case.read(0x010)

    case.log("counting")
    configure(case, [273, 273, 273, 273], [(0, 0x0C00, 0), (1, 0x0C01, 0), (2, 0x0C02, 0), (3, 0x0C03, 0)],
              tile_age=14, section_slots=3)
    case.start_strobes(800, first=1)

    # Eight rounds of the same keys, in two bursts. Queries of an absent key wait while the
    # second burst is inserted, after a query that found its key.
    for burst in range(2):
        for link in range(4):
            for repeat in range(4 * burst, 4 * burst + 4):
                case.send(link, case.cplane(0x0C00 + link, 2, 0, [CSection(sid, 0, 1 + repeat, 1,
                                                                           beam_id=rng.getrandbits(15))
                                                                  for sid in range(8)],
                                            comp_header=rng.randrange(256)))
        case.release()
        if burst == 0:
            case.wait_links()
            case.query(1, 5, slot_tag(2))
    for number in range(24):
        case.read_counter("CPLANE_SECTIONS")
        if number % 4 == 3:
            case.query(2, 8, slot_tag(2))
    case.wait_links()
    case.read_counter("CPLANE_SECTIONS", exact=case.model.count["CPLANE_SECTIONS"][0])
    case.counters(status=0)

    # the last of eight replacements of each key, and a key changed by one byte strobe
    case.log("queries")
    for index in range(4):
        for sid in rng.sample(range(8), 2):
            case.query(index, sid, slot_tag(2))
    case.query(1, 0x104, slot_tag(2), strobe=0x1)
    case.query(3, 4, slot_tag(2), strobe=0x1)

    # the configuration reset clears the query and its result, also with a query in flight
    case.log("query reset")
    case.reset(CFG)
    case.read(0x034)
    case.read(0x030)
    case.write_background(0x030, 0x1C5)
    case.reset(CFG, CFG_EDGE, 1, delay_ps=300)
    case.read(0x034)
    case.read(0x030)

    case.log("cfg reset")
    for step in range(10):
        case.write_background(0x110 + 4 * step, 0x80000000 | step)
        case.reset(CFG, CFG_EDGE, step % 2, delay_ps=150 * step + 40)
        case.read(0x010)
        case.read(0x100)
        case.read(0x110 + 4 * step)
        case.read_counter("CPLANE_SECTIONS", exact=case.model.count["CPLANE_SECTIONS"][0])

    case.log("cfg reset traffic")
    configure(case, [273, 273, 273, 273], [(4, 0x0C04, 0), (5, 0x0C05, 0)], tile_age=3, section_slots=3)
    slot = 6
    case.send(0, case.cplane(0x0C04, slot, 0, [CSection(0x10, 0, 0, 14)]))
    case.send(1, case.cplane(0x0C05, slot, 0, [CSection(0x11, 0, 0, 14)]))
    case.release()
    case.wait_links()
    case.next_strobe()
    for symbol in range(6):
        case.send(symbol % 2, case.uplane(0x0C04 + symbol % 2, slot, symbol,
                                          [case.fragment(0x10 + symbol % 2, 0, 48, 6)]), mode=CUT)
    order = case.release(model=False)
    case.reset(CFG, LINK_BEATS, 0 << 24 | 60, delay_ps=700, cut=order)
    case.wait_links()
    configure(case, [273, 273, 273, 273], [(4, 0x0C04, 0), (5, 0x0C05, 0)], tile_age=3, section_slots=3)
    case.send(0, case.uplane(0x0C04, slot, 10, [case.fragment(0x10, 0, 32, 6)]))
    case.release()
    case.next_strobe(4)
    case.settle()
    case.counters(status=0, relations=case.drained_relations(), slack={"MALFORMED": 6})
    return case


class KeyPool:
    """Tile keys that a run never uses twice, with the sections that they need"""

    def __init__(self, case, ids, slots):
        self.case = case
        self.ids = ids
        self.slots = slots
        self.keys = []
        self.slot = None

    def section(self, index, slot):
        # one section per eAxC and slot, and section_id[2:0] differs between the eight slots
        return (index << 4 | (slot & 7)) & 0xFFF

    def width(self, index, slot):
        return 6 + (index + slot) % 3

    def ensure(self, count):
        """Make sure count keys remain and that their sections are in the table"""
        case = self.case
        if len(self.keys) < count:
            self.slot = self.slots.pop(0)
            self.keys = [(symbol, index) for symbol in range(14) for index in range(len(self.ids))]
        tag = slot_tag(self.slot)
        missing = [index for index in range(len(self.ids))
                   if (index, self.section(index, self.slot), tag) not in case.model.sections]
        written = [case.model.sections[(index, self.section(index, self.slot), tag)].written
                   for index in range(len(self.ids)) if index not in missing]
        if missing or min(written) + case.model.section_slots() - 1 <= case.model.slot_changes:
            for index, eaxc_id in enumerate(self.ids):
                case.send(index % 4, case.cplane(eaxc_id, self.slot, 0,
                                                 [CSection(self.section(index, self.slot), 0, 0, 14)],
                                                 comp_header=comp(self.width(index, self.slot))))
            case.release()
            case.wait_links()

    def frame(self, prbs=16):
        symbol, index = self.keys.pop(0)
        return self.case.uplane(self.ids[index], self.slot, symbol,
                                [self.case.fragment(self.section(index, self.slot), 0, prbs,
                                                    self.width(index, self.slot))])

    def traffic(self, count, links=(0, 1, 2, 3), mode=None):
        self.ensure(count)
        for number in range(count):
            frame = self.frame()
            if mode is None:
                self.case.send(links[number % len(links)], frame)
            else:
                self.case.send(links[number % len(links)], frame, mode=mode)


def reset_setup(case, tile_age=2, count=16):
    eaxcs = [(index, 0x4000 + index, index % 4) for index in range(count)]
    configure(case, [16, 16, 16, 16], eaxcs, tile_age=tile_age, section_slots=3)
    case.start_strobes(900, first=1)
    return KeyPool(case, [eaxc_id for _, eaxc_id, _ in eaxcs], list(range(16, 24)) + list(range(40, 48)))


def quiet_check(case, slack=None):
    case.next_strobe(case.model.tile_age() + 1)
    case.wait_quiet()
    case.counters(status=0, relations=case.drained_relations(), slack=slack)


# link reset alone
def reset_mac(rng):
    case = Case("reset_mac", rng)
    case.log("configure")
    pool = reset_setup(case)

    case.log("before reset")
    pool.traffic(16)
    case.release()
    case.settle()
    case.counters(status=0)

    case.log("mid-traffic")
    pool.traffic(48, mode=CUT)
    for link in range(4):
        case.mark(link)
    case.release()
    case.reset(MAC, LINK_BEATS, 1 << 24 | 30, delay_ps=1100)

    # The bench's MAC is reset with the links and stops in mid-frame, so the block may take
    # the first frame after the reset for the rest of the cut one and drop it to its end.
    case.log("first cycle")
    pool.ensure(16)
    pool.traffic(4, mode=CUT)
    pool.traffic(12)
    case.release()
    case.settle()

    case.log("sweep")
    for step in range(9):
        link = step % 4
        pool.ensure(3)
        case.send(link, pool.frame(), mode=CUT)
        case.mark(link)
        case.release()
        case.reset(MAC, LINK_BEATS, link << 24 | step, delay_ps=(step * 853) % 2560 + 20)
        case.send(link, pool.frame(), mode=CUT)
        case.send(link, pool.frame())
        case.release()
        case.settle()
    quiet_check(case)
    return case


# core reset alone
def reset_core(rng):
    case = Case("reset_core", rng)
    case.log("configure")
    pool = reset_setup(case)
    pool.traffic(16)
    case.release()
    case.settle()
    case.counters(status=0)

    case.log("mid-traffic")
    pool.traffic(32, mode=CUT)
    order = case.release(model=False)
    live = pool.section(3, pool.slot)
    assert (3, live, slot_tag(pool.slot)) in case.model.sections
    case.reset(CORE, LINK_BEATS, 2 << 24 | 20, delay_ps=500, cut=order)
    case.log("first cycle")
    case.query(3, live, slot_tag(pool.slot))
    pool.ensure(16)
    case.read_counter("UNKNOWN_EAXC", exact=0)
    pool.traffic(16)
    case.release()
    case.settle()
    case.counters(status=0, slack={"MALFORMED": 4})

    case.log("sweep links")
    for step in range(6):
        link = step % 4
        pool.ensure(2)
        case.send(link, pool.frame(), mode=CUT)
        order = case.release(model=False)
        case.reset(CORE, LINK_BEATS, link << 24 | (2 + step), delay_ps=(step * 1187) % 2560 + 15, cut=order)
        case.wait_links()
        pool.ensure(1)
        case.send((link + 1) % 4, pool.frame())
        case.release()
        case.settle()

    case.log("sweep L1")
    for step in range(6):
        pool.ensure(2)
        case.l1_ready(HOLD)
        case.send(step % 4, pool.frame())
        case.release()
        case.wait_links()
        case.wait_ns(100)
        case.l1_ready(READY)
        case.reset(CORE, L1_BEATS, 3 + 7 * step, delay_ps=(step * 271) % 833 + 10)
        pool.ensure(1)
        case.send((step + 1) % 4, pool.frame())
        case.release()
        case.settle()
    quiet_check(case, slack={"MALFORMED": 6})
    return case


# L1 reset alone, across the beats of a tile
def reset_l1(rng):
    case = Case("reset_l1", rng)
    case.log("configure")
    pool = reset_setup(case, tile_age=10)

    case.log("mid-traffic")
    pool.traffic(64)
    case.release()
    case.reset(L1, L1_BEATS, 100, delay_ps=300)
    case.settle()

    case.log("sweep")
    case.l1_ready(RANDOM, READY, chance=200)
    for step in range(10):
        pool.traffic(4)
        case.release()
        case.reset(L1, L1_BEATS, 5 + 7 * step, delay_ps=(step * 397) % 833 + 10)
        case.settle()
    case.l1_ready(READY)
    case.counters(status=0)

    # assert the reset again while the crossings still recover from the one before
    for step in range(2):
        case.log("back to back %d" % step)
        pool.traffic(8)
        case.release()
        case.reset(L1, L1_BEATS, 40 + 61 * step, delay_ps=150 + 400 * step)
        for delay in (0, 700, 1500, 2600, 3900, 5400, 7200, 9500, 12500, 16000, 21000):
            case.reset(L1, delay_ps=delay + 300 * step)
        case.settle()

    # one port at a time, so that the reset meets that port in mid-tile
    for port in (0, 1):
        case.log("port %d mid-tile" % port)
        case.l1_ready(READY if port == 0 else HOLD, HOLD if port == 0 else READY)
        pool.traffic(6)
        case.release()
        case.reset(L1, L1_BEATS, 48 + 17 + 13 * port, delay_ps=250 + 300 * port)
        pool.traffic(4)
        case.release()
        case.wait_links()
        case.wait_ns(300)
        case.l1_ready(READY)
        case.settle()

    # a tile whose last beat left at most 12 ns before the reset may come again, one older may not
    for step, delay in enumerate((1500, 6000, 11000, 13500, 20000)):
        case.log("last beat %d" % step)
        case.l1_ready(READY if step % 2 == 0 else HOLD, HOLD if step % 2 == 0 else READY)
        pool.traffic(3)
        case.release()
        case.reset(L1, L1_BEATS, 48, delay_ps=delay)
        case.wait_links()
        case.wait_ns(300)
        case.l1_ready(READY)
        case.settle()

    # With clk_l1 six times slower than clk_core the core side sees the release and the
    # other side's phase long before the L1 side does. The reset is held for 8 cycles of the
    # slow clock and 4 of the fast one, with margin.
    case.log("slow L1 clock")
    case.l1_period(50000)
    case.wait_ns(100)
    case.reset(L1, lengths={L1: 60000})
    pool.traffic(4)
    case.release()
    case.settle()
    case.l1_period(8333)
    case.next_strobe()
    case.wait_quiet()
    case.counters(status=0, relations=case.drained_relations())
    return case


# every reset together at its minimum length, from random points of traffic
def reset_all(rng):
    case = Case("reset_all", rng)
    case.log("configure")
    pool = reset_setup(case)
    pool.traffic(16)
    case.release()
    case.settle()
    case.counters(status=0)

    for step in range(5):
        case.log("together %d" % step)
        pool.traffic(24, mode=CUT)
        for link in range(4):
            case.mark(link)
        order = case.release(model=False)
        if step % 2:
            trigger, argument = LINK_BEATS, (step % 4) << 24 | rng.randrange(4, 40)
        else:
            trigger, argument = L1_BEATS, rng.randrange(1, 90)
        case.reset(MAC | CORE | L1 | CFG, trigger, argument, delay_ps=rng.randrange(0, 3000), cut=order)
        case.log("configure again")
        eaxcs = [(index, eaxc_id, index % 4) for index, eaxc_id in enumerate(pool.ids)]
        configure(case, [16, 16, 16, 16], eaxcs, tile_age=2, section_slots=3)
        pool.traffic(16)
        case.release()
        case.settle()
        case.counters(status=0, relations=case.drained_relations(), slack={"MALFORMED": 4})

    # each reset alone at its minimum length from idle, with traffic straight after
    for domain, name in ((MAC, "mac"), (CORE, "core"), (L1, "l1"), (CFG, "cfg")):
        case.log("alone %s" % name)
        case.reset(domain)
        if domain == CFG:
            eaxcs = [(index, eaxc_id, index % 4) for index, eaxc_id in enumerate(pool.ids)]
            configure(case, [16, 16, 16, 16], eaxcs, tile_age=2, section_slots=3)
        pool.traffic(16)
        case.release()
        case.settle()
    quiet_check(case, slack={"MALFORMED": 4})
    return case


# hazards: PRBs that meet the completion of their tile, the whole recently queued list, moves
# and the stash of the section table
def hazards(rng):
    case = Case("hazards", rng)
    case.log("configure")
    carriers = [40, 1, 273, 16]
    # even parity, so that no two keys of the recent list differ in one bit
    recent = [index for index in range(1, 64) if bin(index).count("1") % 2 == 0][:16]
    group = [7, 23, 39, 55]
    eaxcs = [(0, 0x6000, 0)] + [(index, 0x6100 + index, 1) for index in sorted(set(recent + group))]
    ids = {index: eaxc_id for index, eaxc_id, _ in eaxcs}
    configure(case, carriers, eaxcs, tile_age=20, section_slots=3)
    case.start_strobes(1200, first=1)

    # The last block of a 40-PRB carrier needs slots 0 to 7, and its last PRB arrives on
    # every link at once, so that later copies meet the completing one in the pipeline. Each
    # symbol has a section of its own width.
    case.log("twin completion")
    slot = 5
    sid = 0x021
    beam = lambda: rng.getrandbits(15)
    symbols = range(8)
    twins = {symbol: 0x0A0 + symbol for symbol in symbols}
    case.send(0, case.cplane(ids[0], slot, 0, [CSection(sid, 0, 0, 14, beam_id=beam())]))
    for symbol in symbols:
        case.send(0, case.cplane(ids[0], slot, symbol, [CSection(twins[symbol], 0, 0, 1, beam_id=beam())],
                                 comp_header=comp(6 + symbol)))
    case.release()
    case.wait_links()
    for symbol in symbols:
        case.send(symbol % 4, case.uplane(ids[0], slot, symbol, [case.fragment(twins[symbol], 32, 7, 6 + symbol)]))
    case.release()
    case.wait_links()
    for symbol in symbols:
        last = case.fragment(twins[symbol], 39, 1, 6 + symbol)
        for link in range(4):
            if symbol >= 4 and link == symbol % 4:
                case.gap(link, 1)
            case.send(link, case.uplane(ids[0], slot, symbol, [last]))
        case.release()
        case.wait_links(margin_ns=100)
    case.settle()
    assert case.model.count["LATE_PRB"][0] == 3 * len(symbols)
    case.counters(status=0)

    # queue 32 one-PRB tiles, which fill the recently queued list, then send each key again
    # once every tile has been freed
    case.log("recent list")
    case.next_strobe()
    widths = {}
    for index in recent:
        for slot, symbol in ((8, 0), (9, 1)):
            widths[index, slot] = rng.randrange(6, 17)
            case.send(index % 4, case.cplane(ids[index], slot, 0, [CSection(0x010, 0, 1, 14, beam_id=beam())],
                                             comp_header=comp(widths[index, slot])))
    case.release()
    case.wait_links()
    keys = [(index, slot, symbol) for index in recent for slot, symbol in ((8, 0), (9, 1))]
    for number, (index, slot, symbol) in enumerate(keys):
        case.send(number % 4, case.uplane(ids[index], slot, symbol,
                                          [case.fragment(0x010, 0, 1, widths[index, slot])]))
    case.release()
    case.settle()
    case.wait_ns(200)
    late = case.model.count["LATE_PRB"][0]
    for number, (index, slot, symbol) in enumerate(reversed(keys)):
        case.send(number % 4, case.uplane(ids[index], slot, symbol,
                                          [case.fragment(0x010, 0, 1, widths[index, slot])]))
    case.release()
    case.wait_links()
    assert case.model.count["LATE_PRB"][0] == late + len(keys)
    case.wait_ns(400)
    case.counters(status=0)

    # Fill two groups of four rows (eAxC indices 7, 23, 39 and 55, one section_id[2:0]). The
    # fourth key of the first needs one move, and the fourth of the second two, because
    # index 23 takes two rows there. Every further key of the full first group goes to the
    # stash, and from the ninth on they are dropped. Each of these inserts reads the rows
    # again, which the lookups of the other links can delay. The first three keys of each
    # group are written beforehand, so that queries must find them while they move.
    # Every entry takes a random width and beam ID.
    case.log("table moves")
    slot = 12
    tag = slot_tag(slot)
    rows = [(7, 0x001), (39, 0x001), (55, 0x001), (23, 0x001), (7, 0x002), (23, 0x002), (39, 0x002), (23, 0x00A)]
    stashed = [(index, sid) for sid in (0x009, 0x011) for index in group]
    stash_symbol = lambda sid: 1 + (sid >> 3)
    for index, sid in rows + stashed + [(7, 0x019)]:
        widths[index, sid] = rng.randrange(6, 17)
    earlier = rows[:3] + rows[4:7]
    for number, (index, sid) in enumerate(earlier + [rows[3], rows[7]]):
        if number == len(earlier):
            case.release()
            case.wait_links()
        case.send(0, case.cplane(ids[index], slot, 0, [CSection(sid, 0, 1, 14, beam_id=beam())],
                                 comp_header=comp(widths[index, sid])))
    for index, sid in stashed + [(7, 0x019)]:
        case.send(0, case.cplane(ids[index], slot, stash_symbol(sid), [CSection(sid, 0, 1, 1, beam_id=beam())],
                                 comp_header=comp(widths[index, sid])))
    for index in group:
        case.send(0, case.cplane(ids[index], slot, 0, [CSection(sid, 0, 1, 1, beam_id=beam())
                                                       for sid in range(0x021, 0x061, 8)],
                                 comp_header=rng.randrange(256)))

    # one-PRB sections on the other links look up the twin section meanwhile
    for symbol in range(8, 14):
        for first in range(0, 40, 8):
            sections = [case.fragment(0x021, prb, 1, 6) for prb in range(first, first + 8)]
            case.send(1 + (symbol + first // 8) % 3, case.uplane(ids[0], 5, symbol, sections))
    overflow = case.model.count["SECTION_OVERFLOW"][0]
    case.release()

    # query while the inserts and moves run: entries from before stay found, the new ones
    # may not be there yet, and the dropped ones never are
    for index, sid in earlier * 2:
        case.query(index, sid, tag)
    for index, sid, query_slot in ((0, 0x021, 5), (recent[3], 0x010, 8), (23, 0x001, slot), (55, 0x011, slot),
                                   (7, 0x019, slot), (39, 0x031, slot)):
        case.query(index, sid, slot_tag(query_slot))
    case.wait_links()
    assert case.model.count["SECTION_OVERFLOW"][0] == overflow + 33
    assert sum(1 for entry in case.model.sections.values() if entry.stashed) == 8

    # look up every entry, each in a tile of its own, once with its width and once with another
    case.log("table lookups")
    for index, sid in rows + stashed + [(7, 0x019), (7, 0x021)]:
        case.query(index, sid, tag)
    lookups = [(index, sid, 0 if sid & 7 == 1 else 1) for index, sid in rows if sid != 0x00A]
    lookups += [(23, 0x00A, 5)] + [(index, sid, stash_symbol(sid)) for index, sid in stashed + [(7, 0x019)]]
    for number, (index, sid, symbol) in enumerate(lookups):
        width = widths[index, sid]
        case.send(1 + number % 3, case.uplane(ids[index], slot, symbol, [case.fragment(sid, 0, 1, width)]))
        other = rng.choice([value for value in range(6, 17) if value != width])
        case.send(3 - number % 3, case.uplane(ids[index], slot, symbol, [case.fragment(sid, 0, 1, other)]))
    case.release()
    case.settle()
    assert case.model.count["COMP_MISMATCH"][0] == len(lookups) - 1

    # Replace every entry of the stash and one in the rows with all 14 symbols, while the
    # other links look up the twin section, so that replacements meet lookups.
    case.log("table replace")
    replaced = [(index, sid, 9 + (sid >> 4)) for index, sid in stashed] + [(55, 0x001, 11)]
    case.gap(0, 60)
    for index, sid, _ in replaced:
        widths[index, sid] = rng.choice([value for value in range(6, 17) if value != widths[index, sid]])
        case.send(0, case.cplane(ids[index], slot, 0, [CSection(sid, 0, 1, 14, beam_id=beam())],
                                 comp_header=comp(widths[index, sid])))
    for symbol in range(8):
        for first in range(0, 32, 8):
            sections = [case.fragment(0x021, prb, 1, 6) for prb in range(first, first + 8)]
            case.send(1 + (symbol + first // 8) % 3, case.uplane(ids[0], 5, symbol, sections))
    case.release()
    case.wait_links()
    for number, (index, sid, symbol) in enumerate(replaced):
        case.query(index, sid, tag)
        case.send(number % 4, case.uplane(ids[index], slot, symbol, [case.fragment(sid, 0, 1, widths[index, sid])]))
    case.release()
    case.settle()
    case.counters(status=0, relations=case.drained_relations())

    # Fill the tile table with L1 held and let port 1 alone take the tiles, then fill it
    # again. Every tile that port 1 freed must be taken once more.
    case.log("every tile twice")
    ones = sorted(set(recent + group))
    for index in ones:
        for slot in (20, 21):
            case.send(index % 4, case.cplane(ids[index], slot, 0, [CSection(0x013, 0, 1, 14)]))
    case.release()
    case.wait_links()
    keys = [(index, symbol) for symbol in range(14) for index in ones]
    for slot, count in ((20, 192), (21, 204)):
        case.l1_ready(HOLD)
        overflow = case.model.count["TILE_OVERFLOW"][0]
        for number, (index, symbol) in enumerate(keys[:count]):
            case.send(number % 4, case.uplane(ids[index], slot, symbol, [case.fragment(0x013, 0, 1, 6)]))
        case.release()
        case.wait_links()
        assert case.model.count["TILE_OVERFLOW"][0] == overflow + count - 192
        case.counters(status=192)
        if slot == 20:
            case.l1_ready(HOLD, READY)
            case.wait_ns(192 * 48 * 0.8333)
        case.l1_ready(READY)
        case.settle(timeout_us=30)
        case.counters(status=0, relations=case.drained_relations())
    return case


# capture: test_mode high, the links and registers on clk_scan, the core and L1 registers on
# capture bursts alone
def capture(rng):
    case = Case("capture", rng)
    case.mac_ns = 10.0
    case.log("configure")
    case.read(0x000)
    eaxcs = [(0, 0x5A00, 0), (1, 0x5A01, 0)]
    ids = {index: eaxc_id for index, eaxc_id, _ in eaxcs}
    configure(case, [273] * 4, eaxcs, section_slots=3)

    # with no burst the core takes nothing, and one burst is too short for a record to cross
    case.log("no bursts")
    slot = 1
    case.send(0, case.cplane(ids[0], slot, 0, [CSection(sid, 16 * sid, 16, 14) for sid in range(8)]))
    case.release()
    case.wait_links()
    case.wait_ns(400)
    case.read_counter("CPLANE_SECTIONS", exact=0)
    case.bursts(1)
    case.read_counter("CPLANE_SECTIONS", exact=0)
    case.bursts(60)
    case.counters(status=0)

    # the link FIFO holds a short section whole, so that the link needs no burst to finish
    case.log("U-plane")
    for link, fragment in ((1, case.fragment(2, 32, 3, 6)), (3, case.fragment(3, 48, 2, 6))):
        case.send(link, case.uplane(ids[0], slot, 3, [fragment]))
        case.release()
        case.wait_links()
        case.bursts(40)
    case.counters(status=2)

    # a link reset clears both sides of the link FIFOs, so that no old record is read again
    case.log("link reset")
    case.reset(MAC, lengths={MAC: 60000})
    case.bursts(20)
    case.counters(status=2)
    case.send(2, case.cplane(ids[1], slot, 0, [CSection(sid, 0, 0, 14) for sid in range(8)]))
    case.release()
    case.wait_links()
    case.bursts(60)
    case.counters(status=2)

    case.log("core reset")
    case.reset(CORE, lengths={CORE: 60000})
    case.bursts(10)
    case.counters(status=0)
    case.read(0x100)

    # Without bursts the C-plane FIFO fills, and the section walker holds the last three
    # sections of a frame that the link has sent whole. A frame shorter than its addresses
    # then ends while the walker is busy. It is dropped and the next frame stands.
    case.log("short frames")
    for slot, short in ((2, bytes(range(12))), (3, case.uplane(ids[1], 3, 0, [], truncate=16))):
        case.send(0, case.cplane(ids[slot - 2], slot, 0, [CSection(sid, 0, 0, 14) for sid in range(11)]))
        case.send(0, short)
        case.send(0, case.cplane(ids[3 - slot], slot, 0, [CSection(0x20, 0, 0, 14)]))
        case.release()
        case.wait_ns(500)
        case.bursts(100)
        case.wait_links()
        case.bursts(40)
        case.counters(status=0)

    case.log("cfg and L1 reset")
    case.reset(CFG | L1)
    case.read(0x100)
    case.read(0x010)
    case.counters(status=0)
    return case


# responses waiting on the configuration port at a reset
def reset_cfg_response(rng):
    case = Case("reset_cfg_response", rng)
    case.log("configure")
    case.read(0x000)
    for write in (0, 1):
        for domains, name in ((CORE | CFG, "core and cfg"), (CFG, "cfg")):
            case.log("%s %s" % ("write" if write else "read", name))
            case.command("CFG_RESPONSE", write, domains, 48000)
            case.advance(150)
            if domains & CORE:
                case.model.reset_core()
            case.model.reset_cfg()
    case.read(0x010)
    case.counters(status=0)
    return case


def expect_tile(case, key, needed, must, may, words, flag):
    """A tile that the model does not follow: must slots present, may slots present or zero"""
    tile = Tile(key, needed, case.model.strobes, maybe=not must)
    tile.must = must
    tile.may = may
    tile.data = dict(words)
    tile.queued = (case.now, case.now)
    case.model.expected.append(Expected(tile, flag))


# a section cut short keeps its tile open, and a link reset takes back only the claims it cancels
def cancel_reopen(rng):
    case = Case("cancel_reopen", rng)
    case.log("configure")
    ids = {12: 0x0C0C, 13: 0x0C0D}
    configure(case, [273, 273, 273, 273], [(12, ids[12], 1), (13, ids[13], 1)], tile_age=2, section_slots=3)
    case.start_strobes(2000, first=1)
    slot = 5

    def cplane():
        for link, eaxc_id in enumerate(ids.values()):
            case.send(link, case.cplane(eaxc_id, slot, 0, [CSection(1, 0, 0, 14)]))
        case.release()
        case.wait_links()

    # A link reset at every third beat of a frame of three sections. The bench's MAC stops there,
    # so a frame that is no eCPRI frame takes the drop to the cut frame's end. Every other time
    # the frame then comes again whole, and the tile completes. Otherwise it expires with what
    # was written.
    case.log("link resets")
    cplane()
    for step, beat in enumerate(range(2, 44, 3)):
        case.next_strobe()
        symbol = step
        prbs = [random_prb(rng, 6) for _ in range(16)]
        sections = [USection(1, first, 6, prbs[first:first + count]) for first, count in ((0, 5), (5, 6), (11, 5))]
        frame = case.uplane(ids[13], slot, symbol, sections)
        assert len(frame) > 8 * (beat + 2)
        case.send(1, frame, mode=CUT)
        case.mark(1)
        case.release(model=False)
        case.reset(MAC, LINK_BEATS, 1 << 24 | beat, delay_ps=(step * 733) % 2560 + 40)
        case.send(1, bytes(range(64)))
        words = {slot: prb_words(6, prbs[slot][0], prbs[slot][1]) for slot in range(16)}
        key = (13, slot_tag(slot), symbol, 0)
        if step % 2 == 0:
            case.send(1, case.uplane(ids[13], slot, symbol, sections))
        case.release(model=False)
        if step % 2 == 0:
            expect_tile(case, key, 0xFFFF, 0xFFFF, 0, words, "complete")
        else:
            expect_tile(case, key, 0xFFFF, 0, 0xFFFF, words, "derived")
        case.wait_links()
    case.next_strobe(3)
    case.settle(timeout_us=5)
    case.wait_quiet()
    case.read(0x300)

    # Ten whole PRBs and five bytes of the eleventh, the other six 1,500 core cycles later. A
    # core reset first clears the counters of the link resets, which the model does not follow.
    case.log("cut section")
    case.reset(CORE)
    cplane()
    case.next_strobe()
    prbs = [random_prb(rng, 6) for _ in range(16)]
    header = len(case.uplane(ids[12], slot, 0, []))
    case.send(0, case.uplane(ids[12], slot, 0, [USection(1, 0, 6, prbs)], truncate=header + 6 + 10 * 19 + 5))
    case.release()
    finish = max(case.link_free)
    case.wait_links()
    case.counters(status=1)
    case.wait_ns(math.ceil(finish + 1500 * CORE_NS - case.now))
    case.log("rest of section")
    case.send(0, case.uplane(ids[12], slot, 0, [USection(1, 10, 6, prbs[10:])]))
    case.release()
    case.settle(timeout_us=5)
    case.counters(status=0)
    return case


# a frame that rst_mac_n meets is dropped to its end, though the MAC goes on with it
def reset_mac_frame(rng):
    case = Case("reset_mac_frame", rng)
    case.log("configure")
    eaxc = 0x2C2C
    configure(case, [273, 273, 273, 273], [(44, eaxc, 0)], tile_age=1, section_slots=3)
    case.start_strobes(1500, first=1)
    slot = 9

    def cplane(link):
        case.send(link, case.cplane(eaxc, slot, 0, [CSection(4, 0, 0, 14)]))
        case.release()
        case.wait_links()

    # the first frames after power-up, from a random state, are taken
    case.log("first frames")
    cplane(0)
    case.next_strobe()
    for link in range(4):
        case.send(link, case.uplane(eaxc, slot, 12, [case.fragment(4, 16 * link, 16, 6)]))
    case.release()
    case.settle()
    case.counters(status=0)

    # The reset falls after the 50th beat, and the link's handshake may take up to five more.
    # From beat 51 to 57, one start a run, the frame's payload spells a U-plane frame of 16 PRBs
    # of symbol 13, so that it begins at the held beat or at the one after it whatever the
    # handshake's delay.
    # The model sees the frame as far as beat 55 and other PRB data after it, so that only
    # zeros may stand in its PRBs from there on. With rst_core_n the table is written again
    # long before the payload frame comes.
    runs = [(MAC, "mac", symbol, 51 + symbol) for symbol in range(7)] + [(CORE, "core", 7, 160)]
    for domain, name, symbol, start in runs:
        case.log("%s reset %d" % (name, start))
        case.next_strobe()
        outer = case.uplane(eaxc, slot, symbol, [case.fragment(4, 0, 200, 6)])
        embedded = case.uplane(eaxc, slot, 13, [case.fragment(4, 16 * symbol, 16, 6)])
        stream = outer[:8 * start] + embedded + outer[8 * start + len(embedded):]
        assert len(stream) == len(outer)
        seen = 8 * 56
        model_frame = stream[:seen] + bytes(byte ^ 0xA5 for byte in stream[seen:])
        case.command("LINK_HOLD", 1)
        case.send(0, stream, mode=CUT)
        case.release(model=False)
        case.reset(domain, LINK_BEATS, 0 << 24 | 50, delay_ps=600,
                   cut=[{"frame": model_frame, "mode": CUT, "window": None}])
        if domain == CORE:
            cplane(1)
        case.wait_links()
        case.command("LINK_HOLD", 0)
        case.send(0, case.uplane(eaxc, slot, symbol, [case.fragment(4, 224, 16, 6)]))
        case.release()
        case.settle()
        case.next_strobe(2)
        case.wait_quiet()
    case.counters(status=0, slack={"MALFORMED": 2})

    # a MAC stopped in mid-frame by its own reset, then both resets with the links idle
    case.log("both resets")
    case.next_strobe()
    case.send(0, case.uplane(eaxc, slot, 8, [case.fragment(4, 240, 33, 6)]), mode=CUT)
    case.mark(0)
    order = case.release(model=False)
    case.reset(MAC, LINK_BEATS, 0 << 24 | 20, delay_ps=900, cut=order)
    case.wait_links()
    case.wait_ns(200)
    case.reset(MAC | CORE)
    cplane(0)
    case.next_strobe()
    case.send(0, case.uplane(eaxc, slot, 9, [case.fragment(4, 240, 16, 6)]))
    case.send(2, case.uplane(eaxc, slot, 9, [case.fragment(4, 256, 16, 6)]))
    case.release()
    case.settle()
    case.counters(status=0)
    return case


# four links at line rate with sections of one to eight PRBs
def line_rate_short(rng):
    case = Case("line_rate_short", rng)
    case.log("configure")
    eaxcs = [(20 + link, 0x1400 + link, 0) for link in range(4)]
    configure(case, [273, 273, 273, 273], eaxcs)
    slot = 2
    for link, (_, eaxc_id, _) in enumerate(eaxcs):
        case.send(link, case.cplane(eaxc_id, slot, 0, [CSection(7, 0, 0, 14)]))
    case.release()
    case.wait_links()

    # every PRB of two symbols of each link's eAxC, so that every tile completes
    symbol = 0
    for size, per_frame in ((1, 56), (2, 31), (4, 17), (8, 9)):
        case.log("%d-PRB sections" % size)
        case.command("STALL_FIGURE", 1)
        for link, (_, eaxc_id, _) in enumerate(eaxcs):
            for number in range(2):
                sections = [case.fragment(7, first, min(size, 273 - first), 6) for first in range(0, 273, size)]
                for offset in range(0, len(sections), per_frame):
                    case.send(link, case.uplane(eaxc_id, slot, symbol + number, sections[offset:offset + per_frame]))
        symbol += 2
        case.release()
        case.settle(timeout_us=60)
        case.command("STALL_FIGURE", 0, size)
    case.counters(status=0)
    return case


# the first change of sym_slot after a core reset removes an entry of SECTION_SLOTS 1
def slot_first_change(rng):
    case = Case("slot_first_change", rng)
    case.command("SLOT", 0)
    case.log("configure")
    eaxc = 0x0303
    configure(case, [273, 273, 273, 273], [(3, eaxc, 0)], section_slots=1)
    model = case.model

    def change(value):
        model.slot_changes += 1
        for key in [k for k, e in model.sections.items() if model.slot_changes - e.written >= model.section_slots()]:
            del model.sections[key]
        case.command("SLOT", value | 1 << 8)
        case.advance(3)

    for number, value in enumerate((0x00, 0x5A, 0xFF)):
        case.log("sym_slot %d" % value)
        if number:
            change(value)
            case.wait_ns(100)
            case.reset(CORE)
        slot = 4 + number
        section = 0x20 + number
        case.send(0, case.cplane(eaxc, slot, 0, [CSection(section, 0, 0, 14, beam_id=0x100 + number)]))
        case.release()
        start = case.now
        case.wait_links(margin_ns=0)
        case.query(3, section, slot_tag(slot))
        case.wait_ns(math.ceil(start + 500 * CORE_NS - case.now))
        change((value + 1) & 0xFF)
        case.wait_ns(math.ceil(300 * CORE_NS))
        case.log("after 1 change")
        case.query(3, section, slot_tag(slot))
    case.counters(status=0)
    return case


# a query written during rst_core_n completes once the core runs
def query_core_reset(rng):
    case = Case("query_core_reset", rng)
    case.log("configure")
    eaxc = 0x0909
    configure(case, [273, 273, 273, 273], [(9, eaxc, 0)])
    slot = 6
    case.send(0, case.cplane(eaxc, slot, 0, [CSection(0x55, 0, 0, 14, beam_id=0x1234)]))
    case.release()
    case.wait_links()
    case.query(9, 0x55, slot_tag(slot))
    case.log("query in reset")
    case.command("RESET_QUERY", query_key(9, 0x55, slot_tag(slot)), query_result(None), 3000, 100000)
    case.advance(100 + 3000 * CORE_NS)
    case.model.reset_core()
    case.query(9, 0x55, slot_tag(slot))
    case.counters(status=0)
    return case


# the port after the bench's two power-ups from a forced state with a response waiting
def reset_cfg_powerup(rng):
    case = Case("reset_cfg_powerup", rng)
    case.advance(400)
    case.log("after power-up")
    case.read(0x000)
    case.read(0x010)
    case.counters(status=0)
    return case


RUNS = [workload, capacity, formats, sections, lifecycle, axi, reset_mac, reset_core, reset_l1, reset_all,
        hazards, capture, reset_cfg_response, cancel_reopen, reset_mac_frame, line_rate_short, slot_first_change,
        query_core_reset, reset_cfg_powerup]


def main(arguments):
    directory = arguments[0] if arguments else "tests/cases"
    names = arguments[1:]
    for number, run in enumerate(RUNS):
        if names and run.__name__ not in names:
            continue
        rng = random.Random(0xF4E0 + number)
        try:
            case = run(rng)
        except ModelError as error:
            print("%s: model error: %s" % (run.__name__, error))
            return 1
        case.finish(directory)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
