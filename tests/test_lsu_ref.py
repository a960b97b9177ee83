# ----------------------------------------------------------------------
# test_lsu_ref.py  Tests of the Haast-LSU reference model
# ----------------------------------------------------------------------

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import lsu_ref as ref  # noqa: E402

# ----------------------------------------------------------------------
# Test utilities
# ----------------------------------------------------------------------


def line_bytes(first):
    return bytes((first + index) & 0xFF for index in range(ref.LINE_BYTES))


def fill_line(model, pa, way, first=0):
    data = line_bytes(first)
    model.cache.fill(ref.set_of(pa), way, 0, data[:32])
    model.cache.fill(ref.set_of(pa), way, 1, data[32:], tag=ref.tag_of(pa))


def load(ea, size=8, **options):
    return ref.Operation(store=False, size=size, ra_value=ea, **options)


def store(ea, size, rs_value, **options):
    return ref.Operation(store=True, size=size, ra_value=ea, rs_value=rs_value, **options)


def check_load_vectors(rows):
    """Rows of raw bytes, size, signed, reverse and expected value; returns the rows that differ."""
    wrong = []
    for row in rows:
        raw, size, signed, reverse, expected = row
        if ref.load_value(bytes.fromhex(raw), int(size), signed == "1", reverse == "1") != int(expected, 16):
            wrong.append(row)
    return wrong


def read_vectors(path):
    rows = []
    for text in path.read_text().splitlines():
        if text.strip() and not text.startswith("#"):
            rows.append(tuple(field.strip() for field in text.split(",")))
    return rows


# ----------------------------------------------------------------------
# Effective address and address error
# ----------------------------------------------------------------------


def test_immediate_is_sign_extended():
    assert ref.effective_address(0x1000, imm=0xFFF8) == 0xFF8
    assert ref.effective_address(0x1000, imm=0x7FFF) == 0x8FFF


def test_indexed_add_wraps_at_64_bits():
    assert ref.effective_address(0xFFFF_FFFF_FFFF_FFF0, rb=0x20, indexed=True) == 0x10
    assert ref.effective_address(0x10, rb=0x20, imm=0x4, indexed=True) == 0x30


def test_address_error_on_bit_44_and_above():
    assert ref.address_error(0x0000_1000_0000_0040, 8)
    assert not ref.address_error(0x0000_0FFF_FFFF_FFF8, 8)
    assert ref.address_error(0x0000_0FFF_FFFF_FFF9, 8)
    assert ref.address_error(0x8000_0000_0000_0000, 1)


def test_address_error_on_wrap_past_the_top():
    assert ref.address_error(0xFFFF_FFFF_FFFF_FFFF, 2)


def test_faulting_access_has_no_effect():
    model = ref.LsuModel()
    result = model.execute(store(0x0000_1000_0000_0040, 8, 0x1234, update=True))
    assert result.fault
    assert result.stored is None
    assert result.update_data is None


# ----------------------------------------------------------------------
# Split detection and address fields
# ----------------------------------------------------------------------


@pytest.mark.parametrize("ea, size, split", [
    (0x178, 8, False),
    (0x17C, 4, False),
    (0x17D, 4, True),
    (0x17F, 2, True),
    (0x17F, 1, False),
])
def test_split_detection(ea, size, split):
    assert ref.is_split(ea, size) == split


def test_size_codes():
    assert [ref.size_bytes(code) for code in range(4)] == [1, 2, 4, 8]


def test_split_halves():
    assert ref.halves(0x17F, 2) == [(0x2F, 7, 1), (0x30, 0, 1)]
    assert ref.halves(0x17D, 4) == [(0x2F, 5, 3), (0x30, 0, 1)]


def test_address_fields():
    pa = (0x7FFF_FFFF << 13) | (0x55 << 6) | (6 << 3) | 5
    assert ref.tag_of(pa) == 0x7FFF_FFFF
    assert ref.set_of(pa) == 0x55
    assert ref.dword_of(pa) == 6
    assert ref.line_of(pa) == pa >> 6


def test_bank_and_row():
    assert ref.bank_of(0x178, 2) == 0b1011
    assert ref.bank_row(0x178) == (5 << 1) | 1
    assert ref.bank_of(0x180, 0) == 0
    assert ref.bank_row(0x1A0) == (6 << 1) | 1


# ----------------------------------------------------------------------
# Load and store data
# ----------------------------------------------------------------------

LOAD_VECTORS = [
    ("3344", "2", "0", "0", "4433"),
    ("3344", "2", "0", "1", "3344"),
    ("80", "1", "1", "0", "FFFFFFFFFFFFFF80"),
    ("80", "1", "0", "0", "80"),
    ("01020384", "4", "1", "0", "FFFFFFFF84030201"),
    ("01020384", "4", "1", "1", "1020384"),
    ("80000000", "4", "1", "1", "FFFFFFFF80000000"),
    ("1122334455667788", "8", "1", "0", "8877665544332211"),
    ("1122334455667788", "8", "0", "1", "1122334455667788"),
]


def test_load_vectors():
    assert check_load_vectors(LOAD_VECTORS) == []


def test_bad_load_vectors_are_caught():
    rows = read_vectors(ROOT / "tests" / "cases" / "lsu_ref_bad_load_vectors.csv")
    assert check_load_vectors(rows) == rows


def test_store_bytes():
    assert ref.store_bytes(0x1122_3344_5566_7788, 4) == bytes([0x88, 0x77, 0x66, 0x55])
    assert ref.store_bytes(0x1122_3344_5566_7788, 4, reverse=True) == bytes([0x55, 0x66, 0x77, 0x88])
    assert ref.store_bytes(0xAB, 1, reverse=True) == bytes([0xAB])


# ----------------------------------------------------------------------
# Program order
# ----------------------------------------------------------------------


def test_load_sees_older_store():
    model = ref.LsuModel()
    fill_line(model, 0x140, 1)
    model.execute(store(0x178, 2, 0xBEEF))
    assert model.execute(load(0x178, 2)).load_data == 0xBEEF


def test_split_load_joins_two_lines():
    model = ref.LsuModel()
    fill_line(model, 0x140, 1, first=0x00)
    fill_line(model, 0x180, 3, first=0x40)
    model.execute(store(0x17F, 2, 0xA55A))
    result = model.execute(load(0x17E, 4))
    assert result.split
    assert result.load_data == 0x41A55A3E


def test_split_access_to_a_missing_line_names_it():
    model = ref.LsuModel()
    fill_line(model, 0x140, 1)
    with pytest.raises(ref.LineMissing) as missing:
        model.execute(load(0x17F, 2))
    assert missing.value.lines == [0x180 >> 6]


def test_cancelled_store_has_no_effect():
    model = ref.LsuModel()
    fill_line(model, 0x140, 0)
    before = model.execute(load(0x178, 8)).load_data
    assert model.execute(store(0x178, 8, 0x1234, cancelled=True)).cancelled
    assert model.execute(load(0x178, 8)).load_data == before
    assert not model.cache.ways[5][0].dirty


def test_update_form_returns_the_ea():
    model = ref.LsuModel()
    fill_line(model, 0x140, 0)
    result = model.execute(load(0x100, 8, imm=0x78, update=True))
    assert result.update_data == 0x178


def test_visible_stores_by_byte():
    operations = [
        store(0x178, 8, 0x1111_1111_1111_1111),
        store(0x17A, 2, 0x2222),
        store(0x17B, 1, 0x33, cancelled=True),
        load(0x179, 4),
        store(0x17C, 1, 0x44),
    ]
    assert ref.visible_stores(operations, 3) == [0, 1, 1, 0]


def test_order_rules():
    assert ref.must_order(store(0x178, 1, 0), load(0x17F, 1))
    assert ref.must_order(store(0x17F, 2, 0), load(0x180, 8))
    assert not ref.must_order(load(0x178, 8), load(0x178, 8))
    assert not ref.must_order(store(0x178, 8, 0), store(0x180, 8, 0))


# ----------------------------------------------------------------------
# Fill and evict
# ----------------------------------------------------------------------


def test_fill_then_evict_returns_the_line():
    model = ref.LsuModel()
    fill_line(model, 0x140, 2, first=0x10)
    assert model.cache.lookup(0x178) == 2
    model.execute(store(0x178, 1, 0xEE))
    beats = model.cache.evict(5, 2)
    assert [beat.beat for beat in beats] == [0, 1]
    assert all(beat.line_valid and beat.dirty and beat.tag == 0 for beat in beats)
    assert beats[0].data == line_bytes(0x10)[:32]
    assert beats[1].data[24] == 0xEE
    assert model.cache.lookup(0x178) is None
    assert not model.cache.ways[5][2].dirty


def test_clean_line_evicts_clean():
    model = ref.LsuModel()
    fill_line(model, 0x140, 2)
    model.execute(load(0x178, 8))
    assert not any(beat.dirty for beat in model.cache.evict(5, 2))


def test_evict_of_invalid_way():
    model = ref.LsuModel()
    beats = model.cache.evict(9, 3)
    assert [beat.line_valid for beat in beats] == [False, False]
    assert [beat.dirty for beat in beats] == [False, False]


def test_fill_beat_0_clears_valid_and_dirty():
    model = ref.LsuModel()
    fill_line(model, 0x140, 1)
    model.execute(store(0x140, 8, 0x55))
    model.cache.fill(5, 1, 0, bytes(32))
    way = model.cache.ways[5][1]
    assert not way.valid and not way.dirty
    with pytest.raises(ref.LineMissing):
        model.execute(load(0x140, 8))


def test_core_reset_clears_valid_and_dirty():
    model = ref.LsuModel()
    fill_line(model, 0x140, 1)
    model.execute(store(0x140, 8, 0x55))
    model.cache.reset()
    assert model.cache.lookup(0x140) is None
    assert not any(way.valid or way.dirty for way in model.cache.ways[5])


def test_fill_into_a_second_way_is_refused():
    model = ref.LsuModel()
    fill_line(model, 0x140, 1)
    model.cache.fill(5, 2, 0, bytes(32))
    with pytest.raises(AssertionError):
        model.cache.fill(5, 2, 1, bytes(32), tag=0)


# ----------------------------------------------------------------------
# APB registers
# ----------------------------------------------------------------------


def test_id_and_reset_values():
    registers = ref.ApbRegisters(num_units=6)
    assert registers.read(ref.ID_OFFSET) == (0x4C53_5506, False)
    assert ref.ApbRegisters(num_units=4).read(ref.ID_OFFSET) == (0x4C53_5504, False)
    assert registers.read(ref.CTRL_OFFSET) == (0x3F, False)
    for offset in (ref.ERR_STATUS_OFFSET, ref.ERR_EA_LO_OFFSET, ref.ERR_EA_HI_OFFSET,
                   ref.ERR_INFO_OFFSET, ref.ERR_COUNT_OFFSET):
        assert registers.read(offset) == (0, False)


def test_ctrl_keeps_only_unit_bits():
    registers = ref.ApbRegisters(num_units=6)
    registers.write(ref.CTRL_OFFSET, 0xFFFF_FF05)
    assert registers.read(ref.CTRL_OFFSET) == (0x05, False)


def test_status_fields():
    registers = ref.ApbRegisters()
    assert registers.read(ref.STATUS_OFFSET) == (0x002, False)
    registers.tag_clear, registers.l0_count, registers.fill_held = True, 8, True
    assert registers.read(ref.STATUS_OFFSET) == (0x181, False)


def test_first_error_capture_and_overflow():
    registers = ref.ApbRegisters()
    registers.record([ref.AddressError(unit=3, ea=0x0000_1000_0000_0040, store=True)])
    registers.record([ref.AddressError(unit=1, ea=0xFFFF_0000_0000_0000, update=True)])
    assert registers.read(ref.ERR_STATUS_OFFSET) == (0b11, False)
    assert registers.read(ref.ERR_EA_LO_OFFSET) == (0x0000_0040, False)
    assert registers.read(ref.ERR_EA_HI_OFFSET) == (0x0000_1000, False)
    assert registers.read(ref.ERR_INFO_OFFSET) == (0x13, False)
    assert registers.read(ref.ERR_COUNT_OFFSET) == (2, False)


def test_clear_then_next_error_is_recorded():
    registers = ref.ApbRegisters()
    registers.record([ref.AddressError(unit=3, ea=0x1_0000_0000_0000)])
    registers.write(ref.ERR_STATUS_OFFSET, 0b11)
    assert registers.read(ref.ERR_STATUS_OFFSET) == (0, False)
    registers.record([ref.AddressError(unit=5, ea=0x2_0000_0000_0000, update=True)])
    assert registers.read(ref.ERR_INFO_OFFSET) == (0x25, False)
    assert registers.read(ref.ERR_EA_HI_OFFSET) == (0x2_0000, False)


def test_new_error_wins_over_a_clear_in_the_same_cycle():
    registers = ref.ApbRegisters()
    registers.record([ref.AddressError(unit=0, ea=0x1_0000_0000_0000)])
    registers.cycle(("write", ref.ERR_STATUS_OFFSET, 0b01), [ref.AddressError(unit=2, ea=0x3_0000_0000_0000)])
    assert registers.read(ref.ERR_STATUS_OFFSET) == (0b01, False)
    assert registers.read(ref.ERR_INFO_OFFSET) == (2, False)


def test_two_errors_in_one_cycle():
    registers = ref.ApbRegisters()
    registers.record([ref.AddressError(unit=4, ea=0x4_0000_0000_0000),
                      ref.AddressError(unit=2, ea=0x2_0000_0000_0000, store=True)])
    assert registers.read(ref.ERR_STATUS_OFFSET) == (0b11, False)
    assert registers.read(ref.ERR_INFO_OFFSET) == (0x12, False)
    assert registers.read(ref.ERR_COUNT_OFFSET) == (2, False)


# Unit 1 was cancelled and then took the youngest operation
def test_oldest_of_three_errors_in_release_1_1():
    errors = [ref.AddressError(unit=1, ea=0x1_0000_0000_0000, accepted=12),
              ref.AddressError(unit=3, ea=0x3_0000_0000_0000, update=True, accepted=9),
              ref.AddressError(unit=5, ea=0x5_0000_0000_0000, store=True, accepted=7)]
    registers = ref.ApbRegisters(release="1.1")
    registers.record(errors)
    assert registers.read(ref.ERR_STATUS_OFFSET) == (0b11, False)
    assert registers.read(ref.ERR_EA_HI_OFFSET) == (0x5_0000, False)
    assert registers.read(ref.ERR_INFO_OFFSET) == (0x15, False)
    assert registers.read(ref.ERR_COUNT_OFFSET) == (3, False)
    registers = ref.ApbRegisters(release="1.0")
    registers.record(errors)
    assert registers.read(ref.ERR_INFO_OFFSET) == (0x01, False)


def test_release_1_1_keeps_a_set_record():
    registers = ref.ApbRegisters(release="1.1")
    registers.record([ref.AddressError(unit=2, ea=0x2_0000_0000_0000, accepted=3)])
    registers.record([ref.AddressError(unit=4, ea=0x4_0000_0000_0000, accepted=4),
                      ref.AddressError(unit=0, ea=0x6_0000_0000_0000, accepted=5)])
    assert registers.read(ref.ERR_STATUS_OFFSET) == (0b11, False)
    assert registers.read(ref.ERR_INFO_OFFSET) == (0x02, False)
    assert registers.read(ref.ERR_COUNT_OFFSET) == (3, False)


def test_unknown_release_is_refused():
    with pytest.raises(ValueError):
        ref.ApbRegisters(release="1.2")


def test_release_1_1_needs_the_acceptance_order():
    registers = ref.ApbRegisters(release="1.1")
    with pytest.raises(ValueError):
        registers.record([ref.AddressError(unit=0, ea=1 << 44), ref.AddressError(unit=1, ea=1 << 45)])
    with pytest.raises(ValueError):
        registers.record([ref.AddressError(unit=0, ea=1 << 44, accepted=4),
                          ref.AddressError(unit=1, ea=1 << 45, accepted=4)])


def test_error_count_saturates_and_clears_on_write():
    registers = ref.ApbRegisters()
    registers.error_count = 0xFFFF_FFFE
    registers.record([ref.AddressError(unit=0, ea=1 << 44), ref.AddressError(unit=1, ea=1 << 45)])
    assert registers.read(ref.ERR_COUNT_OFFSET) == (0xFFFF_FFFF, False)
    registers.write(ref.ERR_COUNT_OFFSET, 0x1234)
    assert registers.read(ref.ERR_COUNT_OFFSET) == (0, False)


def test_unknown_offset_and_read_only_writes():
    registers = ref.ApbRegisters()
    assert registers.read(0x020) == (0, True)
    assert registers.write(0xFFC, 1) == (0, True)
    assert registers.write(ref.ID_OFFSET, 0) == (0, False)
    assert registers.read(ref.ID_OFFSET) == (0x4C53_5506, False)


def test_access_while_core_is_in_reset():
    registers = ref.ApbRegisters()
    registers.core_in_reset = True
    assert registers.write(ref.CTRL_OFFSET, 0) == (0, True)
    assert registers.read(ref.ID_OFFSET) == (0, True)
    registers.core_in_reset = False
    assert registers.read(ref.CTRL_OFFSET) == (0x3F, False)
