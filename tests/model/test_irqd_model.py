# ============================================================================
# test_irqd_model.py : cases from the specification for the model
# ============================================================================

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import irqd_model as m  # noqa: E402


class OrWriteSlice(m.SliceModel):
    """Pending writes OR the old word, as the kit's SRAM models do."""

    def _write_pending(self, core, block, word):
        self.pending_words[core][block] |= word


def program_and_set(model, core, shared_id, priority, group=0):
    model.update(m.update_priority(core, shared_id, priority, group))
    model.update(m.update_set(core, shared_id, priority, group))


def block(model, core):
    model.receive(m.Flit(m.CLUSTER_END, core, 1, 31, 0))


def unblock(model, core):
    model.receive(m.Flit(m.CLUSTER_END, core, 1, 31, m.PRIORITY_IDLE))


# ----------------------------------------------------------------------------
# Encodings
# ----------------------------------------------------------------------------

def test_activate_flit_fields():
    flit = m.Flit(m.CLUSTER_ACTIVATE, 9, 0, 1500, 44, 1)
    word = flit.encode()
    assert word >> 60 == 1
    assert (word >> 56) & 15 == 9
    assert (word >> 44) & 0x7FF == 1500
    assert (word >> 37) & 0x7F == 44
    assert (word >> 36) & 1 == 1
    assert word & ((1 << 36) - 1) == 0
    assert m.Flit.decode(word) == flit


def test_private_flit_uses_low_id_bits():
    word = m.Flit(m.CLUSTER_ACTIVATE, 3, 1, 17, 5).encode()
    assert (word >> 55) & 1 == 1
    assert (word >> 44) & 0x7FF == 17
    assert m.Flit.decode(word).number == 17


# ----------------------------------------------------------------------------
# Delivery rules
# ----------------------------------------------------------------------------

def test_private_wins_a_tie_then_lower_id():
    model = m.SliceModel()
    block(model, 5)
    program_and_set(model, 5, 700, 20)
    program_and_set(model, 5, 301, 20)
    model.update(m.update_private_write(5, 3, 20, 1, 1))
    model.receive(m.Flit(m.CLUSTER_PRIVATE_SET, 5, 1, 3))
    assert model.deliver() == []
    unblock(model, 5)
    (first,) = model.deliver()
    assert (first.private, first.number, first.group) == (1, 3, 1)


def test_queue_entries_and_running_priority_block_delivery():
    model = m.SliceModel(depth=2)
    program_and_set(model, 13, 1100, 60)
    assert [flit.number for flit in model.deliver()] == [1100]
    program_and_set(model, 13, 1101, 50)
    assert [flit.number for flit in model.deliver()] == [1101]
    program_and_set(model, 13, 1102, 55)
    assert model.deliver() == []
    notes = model.receive(m.Flit(m.CLUSTER_ACKNOWLEDGE, 13, 0, 77, 127))
    assert notes == [] and model.running[13] == 127
    notes = model.receive(m.Flit(m.CLUSTER_ACKNOWLEDGE, 13, 0, 1100, 60))
    assert notes == [m.notify_core_id(m.NOTIFY_ACTIVATED, 13, 1100)]
    assert model.deliver() == []
    model.receive(m.Flit(m.CLUSTER_ACKNOWLEDGE, 13, 0, 1101, 50))
    model.receive(m.Flit(m.CLUSTER_END, 13, 0, 1101, 56))
    (flit,) = model.deliver()
    assert flit.number == 1102


def test_activation_is_final_against_clear():
    model = m.SliceModel()
    program_and_set(model, 7, 901, 44, 1)
    (flit,) = model.deliver()
    (note,) = model.update(m.update_clear(7, 901, report=1))
    assert note == m.notify_core_id(m.NOTIFY_CLEARED, 7, 901, 0)
    notes = model.receive(m.Flit(m.CLUSTER_ACKNOWLEDGE, 7, 0, 901, 44))
    assert notes == [m.notify_core_id(m.NOTIFY_ACTIVATED, 7, 901)]


def test_priority_without_recompute_reaches_the_mirror():
    model = m.SliceModel()
    block(model, 9)
    model.update(m.update_priority(4, 1200, 12, 1, recompute=0))
    program_and_set(model, 9, 1201, 6)
    model.update(m.update_set(9, 1200, 12, 1))
    unblock(model, 9)
    (first,) = model.deliver()
    model.receive(m.Flit(m.CLUSTER_ACKNOWLEDGE, 9, 0, first.number, 6))
    model.receive(m.Flit(m.CLUSTER_END, 9, 0, first.number, 127))
    (second,) = model.deliver()
    assert (second.number, second.priority, second.group) == (1200, 12, 1)


def test_set_against_the_mirror_is_refused():
    model = m.SliceModel()
    with pytest.raises(m.ContractError):
        model.update(m.update_set(0, 5, 3))


# ----------------------------------------------------------------------------
# Whole-word writes
# ----------------------------------------------------------------------------

def clear_of_a_set_bit(model):
    block(model, 2)
    program_and_set(model, 2, 64, 30)
    program_and_set(model, 2, 65, 10)
    model.update(m.update_clear(2, 65))
    (note,) = model.update(m.update_read(2, 64))
    return note.data


def test_clear_of_a_set_bit():
    assert clear_of_a_set_bit(m.SliceModel()) == 0b01


@pytest.mark.xfail(strict=True, reason="a pending memory that ORs writes keeps the cleared bit")
def test_clear_of_a_set_bit_with_or_writes():
    assert clear_of_a_set_bit(OrWriteSlice()) == 0b01


# ----------------------------------------------------------------------------
# BIST
# ----------------------------------------------------------------------------

def test_march_element_timing():
    macro = m.MacroModel(64, 256)
    results = m.bist_element(macro, m.BIST_WRITE, 0)
    assert [item.cycle for item in results[:3]] == [4, 5, 6]
    results = m.bist_element(macro, m.BIST_READ | m.BIST_WRITE | m.BIST_DESCENDING, 0)
    assert results[-1] == m.ElementResult(4 + 2 * 63, 0, 1)
    assert all(not item.last for item in results[:-1])
    assert macro.read(0) == macro.mask
    results = m.bist_element(macro, m.BIST_READ, 0)
    assert all(item.fail for item in results)


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def test_message_translation_and_rejects():
    top = m.TopModel()
    top.ahb_write(m.REGISTER_TRANSLATION + 4 * (8 << 5 | 3), 1 << 31 | 77 << 20 | 0x12345)
    top.ahb_write(m.REGISTER_CONFIG + 4 * 77, 9 | 1 << 8 | 17 << 10)
    top.sent.clear()
    assert top.message(0x123458, 3)
    assert top.sent == [(1, m.update_set(1, 77, 9))]
    assert not top.message(0x123459, 3)
    assert not top.message(0x1123458, 3)
    assert not top.message(0x123458, 35)
    assert top.ahb_read(m.REGISTER_REJECT_COUNT).data == 3
    assert top.ahb_read(m.REGISTER_REJECT_COUNT, size=1).response == m.HRESP_ERROR


def test_retarget_of_a_pending_interrupt():
    top = m.TopModel()
    top.ahb_write(m.REGISTER_CONFIG + 4 * 100, 20 | 1 << 8 | 3 << 10)
    top.ahb_write(m.REGISTER_SET_PENDING, 100)
    top.sent.clear()
    top.ahb_write(m.REGISTER_CONFIG + 4 * 100, 20 | 1 << 8 | 40 << 10)
    assert top.sent == [(0, m.update_clear(3, 100, report=1)), (2, m.update_set(8, 100, 20))]
    assert top.slices[2].is_pending(8, 100) and not top.slices[0].is_pending(3, 100)
    top.sent.clear()
    top.ahb_write(m.REGISTER_CONFIG + 4 * 100, 20 | 40 << 10)
    assert [item[1].number for item in top.sent] == [100] * 4
    assert [item[1].data >> m.DATA_RECOMPUTE & 1 for item in top.sent] == [0, 0, 1, 0]


def test_level_line_is_served_again_after_end():
    top = m.TopModel()
    top.ahb_write(m.REGISTER_CONFIG + 4 * 5, 8 | 1 << 8 | 1 << 9 | 2 << 10)
    top.wired(5, 1)
    (flit,) = top.slices[0].deliver()
    top.acknowledge(2, 5, 8)
    top.sent.clear()
    top.end(2, 5, 127)
    assert top.sent == [(0, m.update_set(2, 5, 8))]
    top.sent.clear()
    top.wired(5, 0)
    assert top.sent == [(0, m.update_clear(2, 5))]


# ----------------------------------------------------------------------------
# Private update wait and update schemes
# ----------------------------------------------------------------------------

def test_private_update_wait_bound():
    assert m.private_update_wait_bound(2) == 480
    assert m.private_update_wait_bound(4) == 864


def test_backlogged_updates_alternate_with_takes():
    updates, activations = m.SlotThroughput(m.CURRENT_SCHEME).backlog(cycles=3000)
    assert (updates, activations) == (250, 250)


def test_takes_that_read_u_pending_keep_updates_below_500():
    for scheme in m.SCHEMES:
        if scheme.winner_copy:
            continue
        updates, activations = m.SlotThroughput(scheme).backlog(cycles=3000)
        assert updates < 500 and activations > 100


def test_winner_copy_figures():
    scheme = m.SCHEMES[3]
    assert m.SlotThroughput(scheme).workload() == (500, 63)
    model = m.SlotThroughput(scheme)
    assert model.backlog() == (500, 250)
    assert model.port_load() == {"pending": 1000, "mirror": 750, "summary": 1000}
    assert (model.copy_hits, model.copy_misses) == (1500, 0)


def test_winner_copy_misses_when_the_winner_changes_word():
    model = m.SlotThroughput(m.SCHEMES[3])
    for state in model.cores:
        for offset in range(80):
            state.pending[offset] = state.pending[128 + offset] = 20 + offset
    assert model.backlog(cycles=3000, backlog_ids=0) == (333, 167)
    assert model.copy_hits == 0


def test_winner_copy_gives_takes_no_cycle_when_sets_win_their_groups():
    model = m.SlotThroughput(m.SCHEMES[3])
    assert model.backlog(cycles=3000, priority_step=1) == (500, 0)
    assert model.port_load()["summary"] == 1000
