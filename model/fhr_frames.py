"""Fronthaul frame packing"""

ETHERTYPE_ECPRI = 0xAEFE
MSG_UPLANE = 0
MSG_CPLANE = 2

DEST_MAC = bytes.fromhex("020000fa0001")
SOURCE_MAC = bytes.fromhex("0200005a0000")


def width_code(width):
    return width & 0xF


def code_width(code):
    return 16 if code == 0 else code


def pack_bits(values, width):
    acc = 0
    for value in values:
        acc = (acc << width) | (value & ((1 << width) - 1))
    count = len(values) * width
    pad = (-count) % 8
    acc <<= pad
    return acc.to_bytes((count + pad) // 8, "big")


def unpack_bits(data, width, count):
    acc = int.from_bytes(data, "big")
    total = len(data) * 8
    values = []
    for index in range(count):
        shift = total - (index + 1) * width
        values.append((acc >> shift) & ((1 << width) - 1))
    return values


def sign_extend(value, width):
    if value & (1 << (width - 1)):
        return value - (1 << width)
    return value


def expand(mantissa, width, exponent):
    value = sign_extend(mantissa, width) << exponent
    return max(-32768, min(32767, value))


def prb_bytes(width, exponent, mantissas, param_high=0):
    """udCompParam byte then 24 W-bit values, I0 Q0 .. Q11"""
    assert len(mantissas) == 24
    return bytes([((param_high & 0xF) << 4) | (exponent & 0xF)]) + pack_bits(mantissas, width)


def prb_words(width, exponent, mantissas):
    """Three 128-bit grid words of one PRB, as integers"""
    words = []
    for word in range(3):
        value = 0
        for element in range(4):
            re = 4 * word + element
            i_value = expand(mantissas[2 * re], width, exponent) & 0xFFFF
            q_value = expand(mantissas[2 * re + 1], width, exponent) & 0xFFFF
            value |= ((q_value << 16) | i_value) << (32 * element)
        words.append(value)
    return words


def ethernet_header(vlan_tci=None, ethertype=ETHERTYPE_ECPRI):
    head = DEST_MAC + SOURCE_MAC
    if vlan_tci is not None:
        head += bytes([0x81, 0x00, (vlan_tci >> 8) & 0xFF, vlan_tci & 0xFF])
    return head + ethertype.to_bytes(2, "big")


def ecpri_header(message, eaxc_id, sequence, payload_size, revision=1, c_bit=0, reserved=0):
    first = ((revision & 0xF) << 4) | ((reserved & 0x7) << 1) | (c_bit & 1)
    return bytes([first, message & 0xFF]) + (payload_size & 0xFFFF).to_bytes(2, "big") + \
        (eaxc_id & 0xFFFF).to_bytes(2, "big") + bytes([sequence & 0xFF, 0x80])


def timing_bytes(subframe, slot, symbol):
    value = ((subframe & 0xF) << 12) | ((slot & 0x3F) << 6) | (symbol & 0x3F)
    return value.to_bytes(2, "big")


class USection:
    """One U-plane section; prbs is a list of (exponent, mantissas, param_high)"""

    def __init__(self, section_id, start_prb, width, prbs, rb=0, sym_inc=0, comp_meth=1,
                 num_prb=None, reserved=0):
        self.section_id = section_id
        self.start_prb = start_prb
        self.width = width
        self.prbs = prbs
        self.rb = rb
        self.sym_inc = sym_inc
        self.comp_meth = comp_meth
        self.num_prb = len(prbs) if num_prb is None else num_prb
        self.reserved = reserved

    def header(self):
        sid = self.section_id & 0xFFF
        return bytes([
            sid >> 4,
            ((sid & 0xF) << 4) | ((self.rb & 1) << 3) | ((self.sym_inc & 1) << 2) | ((self.start_prb >> 8) & 3),
            self.start_prb & 0xFF,
            self.num_prb & 0xFF,
            (width_code(self.width) << 4) | (self.comp_meth & 0xF),
            self.reserved & 0xFF,
        ])

    def payload(self):
        body = b""
        for exponent, mantissas, param_high in self.prbs:
            body += prb_bytes(self.width, exponent, mantissas, param_high)
        return self.header() + body


class CSection:
    def __init__(self, section_id, start_prb, num_prb, num_symbol, beam_id=0, re_mask=0xFFF,
                 rb=0, sym_inc=0, ef=0):
        self.section_id = section_id
        self.start_prb = start_prb
        self.num_prb = num_prb
        self.num_symbol = num_symbol
        self.beam_id = beam_id
        self.re_mask = re_mask
        self.rb = rb
        self.sym_inc = sym_inc
        self.ef = ef

    def payload(self):
        sid = self.section_id & 0xFFF
        return bytes([
            sid >> 4,
            ((sid & 0xF) << 4) | ((self.rb & 1) << 3) | ((self.sym_inc & 1) << 2) | ((self.start_prb >> 8) & 3),
            self.start_prb & 0xFF,
            self.num_prb & 0xFF,
            (self.re_mask >> 4) & 0xFF,
            ((self.re_mask & 0xF) << 4) | (self.num_symbol & 0xF),
            ((self.ef & 1) << 7) | ((self.beam_id >> 8) & 0x7F),
            self.beam_id & 0xFF,
        ])


def uplane_frame(eaxc_id, frame_id, subframe, slot, symbol, sections, vlan_tci=None,
                 sequence=0, first_byte=0x10, payload_size=None, tail=b"", truncate=None,
                 **ecpri):
    body = bytes([first_byte & 0xFF, frame_id & 0xFF]) + timing_bytes(subframe, slot, symbol)
    for section in sections:
        body += section.payload()
    size = len(body) + 4 if payload_size is None else payload_size
    frame = ethernet_header(vlan_tci) + ecpri_header(MSG_UPLANE, eaxc_id, sequence, size, **ecpri) + body + tail
    if truncate is not None:
        frame = frame[:truncate]
    return frame


def cplane_frame(eaxc_id, frame_id, subframe, slot, start_symbol, sections, vlan_tci=None,
                 sequence=0, section_type=1, comp_header=0x61, number=None, first_byte=0x10,
                 payload_size=None, tail=b"", message=MSG_CPLANE, ethertype=ETHERTYPE_ECPRI, **ecpri):
    count = len(sections) if number is None else number
    body = bytes([first_byte & 0xFF, frame_id & 0xFF]) + timing_bytes(subframe, slot, start_symbol) + \
        bytes([count & 0xFF, section_type & 0xFF, comp_header & 0xFF, 0])
    for section in sections:
        body += section.payload()
    size = len(body) + 4 if payload_size is None else payload_size
    return ethernet_header(vlan_tci, ethertype) + ecpri_header(message, eaxc_id, sequence, size, **ecpri) + body + tail


def frame_beats(frame):
    """AXI4-Stream beats as (data, keep, last), byte 0 in bits 7:0"""
    beats = []
    for offset in range(0, len(frame), 8):
        chunk = frame[offset:offset + 8]
        data = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        beats.append((data, keep, offset + 8 >= len(frame)))
    return beats


def line_cycles(frame):
    """clk_mac cycles that a frame takes at line rate, gap included"""
    return (len(frame) + 7) // 8 + 3
