# Reference model checks against hand-computed requests

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cri_model  # noqa: E402
import make_vectors  # noqa: E402
from cri_model import Configuration, Descriptor  # noqa: E402

# 2x3 tile at byte 0x2000 (sector 0x100), stride 0x220 bytes (17 sectors), attributes 0xa5
TILE = 0x0000A500200300000220000000002000
TILE_SECTORS = [0x100, 0x101, 0x102, 0x111, 0x112, 0x113]

# masks with bits above 31 for the parity checks
PARITY_MASKS = (0xB, 0x10000000004, 0x40100000021, 0x7FFFFFFFFFF)


def requests_of(word, slot=0, configuration=Configuration()):
    return cri_model.run([(slot, word)], configuration).requests


# decode

def test_decode_fields():
    descriptor = Descriptor.decode(0xBEEFA500200300000220123456789ABC)
    assert descriptor.base == 0x123456789ABC
    assert descriptor.stride == 0x220
    assert descriptor.row_length == 3
    assert descriptor.row_count == 2
    assert descriptor.attributes == 0xA5
    assert descriptor.reserved == 0xBEEF
    assert descriptor.base_sector == 0x91A2B3C4D5
    assert descriptor.stride_sectors == 17


def test_encode_round_trip_and_range():
    word = 0xBEEFA500200300000220123456789ABC
    assert Descriptor.decode(word).encode() == word
    with pytest.raises(ValueError):
        Descriptor(base=0, stride=0, row_length=0x1000, row_count=1).encode()


# walk

def test_tile_walk_row_order():
    assert list(cri_model.walk(Descriptor.decode(TILE))) == TILE_SECTORS


def test_groups_cross_rows():
    assert cri_model.groups(Descriptor.decode(TILE)) == [[0x100, 0x101, 0x102, 0x111], [0x112, 0x113]]


def test_tile_requests():
    requests = requests_of(TILE, slot=5)
    assert [request.word for request in requests] == [
        0x00A5280000000100,
        0x00A5280000000101,
        0x00A5280000000102,
        0x00A5280000000111,
        0x00A5280000000112,
        0x00A5280000000113,
    ]
    assert [request.channel for request in requests] == [0, 1, 2, 1, 2, 3]
    assert [request.last for request in requests] == [False] * 5 + [True]
    assert {request.slot for request in requests} == {5}


def test_tile_queues_by_slot_and_channel():
    queues = cri_model.run([(5, TILE)]).queues
    sectors = {key: [request.sector for request in requests] for key, requests in queues.items()}
    assert sectors == {
        (5, 0): [0x100],
        (5, 1): [0x101, 0x111],
        (5, 2): [0x102, 0x112],
        (5, 3): [0x113],
    }


def test_reset_masks_rotate_over_channels():
    # 20 sectors from 0x3c, one row
    word = (20 << 80) | (1 << 92) | (0x3C << 5)
    channels = [request.channel for request in requests_of(word)]
    assert channels == [12, 13, 14, 15, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15]


def test_wrap_inside_row():
    # base sector 0x7fffffffffe, four sectors
    word = (4 << 80) | (1 << 92) | 0xFFFFFFFFFFC0
    requests = requests_of(word)
    assert [request.sector for request in requests] == [0x7FFFFFFFFFE, 0x7FFFFFFFFFF, 0x0, 0x1]
    assert [request.word for request in requests] == [0x7FFFFFFFFFE, 0x7FFFFFFFFFF, 0x0, 0x1]
    assert [request.channel for request in requests] == [14, 15, 0, 1]


def test_wrap_across_rows():
    # base sector 0x7fffffffff0, two sectors a row, three rows, stride 0x20 sectors
    word = (3 << 92) | (2 << 80) | (0x400 << 48) | 0xFFFFFFFFFE00
    assert [request.sector for request in requests_of(word)] == [
        0x7FFFFFFFFF0, 0x7FFFFFFFFF1, 0x10, 0x11, 0x30, 0x31,
    ]


def test_wrap_with_largest_stride():
    # stride 0xffffffff bytes is 0x7ffffff sectors, base sector 0x7ffffffffff, one sector a row
    word = (2 << 92) | (1 << 80) | (0xFFFFFFFF << 48) | 0xFFFFFFFFFFE0
    assert [request.sector for request in requests_of(word)] == [0x7FFFFFFFFFF, 0x7FFFFFE]


@pytest.mark.parametrize("row_length, row_count", [(0, 2), (5, 0), (0, 0)])
def test_empty_descriptor_issues_nothing_and_retires(row_length, row_count):
    word = (row_count << 92) | (row_length << 80) | (0x220 << 48) | 0x2000
    outcome = cri_model.run([(7, word)])
    assert outcome.requests == []
    assert outcome.queues == {}
    assert outcome.retired == [0]
    assert cri_model.groups(Descriptor.decode(word)) == []


def test_attributes_copied_and_top_byte_zero():
    word = (0xFF << 104) | (1 << 92) | (1 << 80) | 0x2000
    requests = requests_of(word, slot=31)
    assert [request.word for request in requests] == [0x00FFF80000000100]


def test_reserved_bits_ignored():
    assert requests_of(TILE | (0xFFFF << 112), slot=5) == requests_of(TILE, slot=5)


def test_address_low_bits_ignored():
    # base 0x201f and stride 0x23f bytes walk the same sectors as the tile
    word = (TILE & ~((1 << 80) - 1)) | (0x23F << 48) | 0x201F
    assert [request.sector for request in requests_of(word)] == TILE_SECTORS


# hash

@pytest.mark.parametrize("sector, channel", [
    (0x0, 0),
    (0x1, 13),
    (0x3, 4),
    (0x10000000000, 10),
    (0x40100000000, 0),
    (0x40000000024, 10),
    (0x7FFFFFFFFFF, 9),
])
def test_mask_parity(sector, channel):
    assert cri_model.channel_of(sector, PARITY_MASKS) == channel


def test_mask_parity_in_requests():
    # four sectors from 0x10000000000
    word = (4 << 80) | (1 << 92) | (0x10000000000 << 5)
    configuration = Configuration(masks=PARITY_MASKS)
    assert [request.channel for request in requests_of(word, configuration=configuration)] == [10, 7, 3, 14]


# list of descriptors

def test_queue_order_with_reused_slot():
    first = (2 << 80) | (1 << 92)
    second = (2 << 80) | (1 << 92) | (0x10 << 5)
    third = (1 << 80) | (1 << 92) | (0x20 << 5)
    outcome = cri_model.run([(2, first), (3, third), (2, second)])
    assert list(outcome.queues) == [(2, 0), (2, 1), (3, 0)]
    assert [request.word for request in outcome.queues[(2, 0)]] == [0x0000100000000000, 0x0000100000000010]
    assert [request.word for request in outcome.queues[(2, 1)]] == [0x0000100000000001, 0x0000100000000011]
    assert [request.word for request in outcome.queues[(3, 0)]] == [0x0000180000000020]
    assert [request.index for request in outcome.queues[(2, 0)]] == [0, 2]


def test_every_descriptor_retires_once():
    empty = (3 << 92) | (0x220 << 48)
    outcome = cri_model.run([(0, TILE), (1, empty), (2, TILE), (0, empty)])
    assert outcome.retired == [0, 1, 2, 3]
    assert outcome.stalled == []


def test_zero_credit_limit_stalls_its_descriptor():
    # channel 3 without credit holds the tile (sector 0x113) but not a one-sector descriptor on channel 0
    limits = (8, 8, 8, 0) + (8,) * 12
    single = (1 << 80) | (1 << 92) | 0x2000
    outcome = cri_model.run([(0, TILE), (1, single)], Configuration(credit_limits=limits))
    assert outcome.stalled == [0]
    assert outcome.retired == [1]


def test_configuration_rejects_bad_sizes():
    with pytest.raises(ValueError):
        Configuration(masks=(1, 2, 4))
    with pytest.raises(ValueError):
        Configuration(credit_limits=(64,) * 16)


# command line

def test_command_line_prints_requests(tmp_path):
    case = {
        "masks": ["0x1", "0x2", "0x4", "0x8"],
        "descriptors": [
            {"slot": 5, "data": hex(TILE)},
            {"slot": 6, "base": "0x2000", "stride": 0, "row_length": 0, "row_count": 1},
            {"slot": 2, "base": "0x20", "stride": 0, "row_length": 1, "row_count": 1, "attributes": 3},
        ],
    }
    path = tmp_path / "case.json"
    path.write_text(json.dumps(case))
    result = subprocess.run(
        [sys.executable, str(ROOT / "model" / "cri_model.py"), str(path)],
        capture_output=True, text=True, check=True,
    )
    assert result.stdout.splitlines() == [
        "slot  2 channel  1 request 0003100000000001 descriptor 2",
        "slot  5 channel  0 request 00a5280000000100 descriptor 0",
        "slot  5 channel  1 request 00a5280000000101 descriptor 0",
        "slot  5 channel  1 request 00a5280000000111 descriptor 0",
        "slot  5 channel  2 request 00a5280000000102 descriptor 0",
        "slot  5 channel  2 request 00a5280000000112 descriptor 0",
        "slot  5 channel  3 request 00a5280000000113 descriptor 0",
        "retire slot  5 descriptor 0",
        "retire slot  6 descriptor 1",
        "retire slot  2 descriptor 2",
    ]


# vectors

def read_memh(path):
    words = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("//"):
            words.append(int(line, 16))
    return words


def test_vectors_file_is_current():
    assert make_vectors.OUTPUT.read_text() == make_vectors.render()


def test_vectors_layout():
    text = make_vectors.OUTPUT.read_text()
    assert text.splitlines()[0].startswith("// generated by model/make_vectors.py")

    words = read_memh(make_vectors.OUTPUT)
    count = words[0] & 0xFFFFFFFF
    request_count = words[0] >> 32
    masks = words[1:5]
    descriptors = [Descriptor.decode(word) for word in words[5:5 + count]]
    expected = words[5 + count:]
    assert len(expected) == request_count

    # coverage of the random case
    assert 30 <= count <= 50
    assert 0 < request_count < 3000
    assert all(mask >> 32 and bin(mask).count("1") >= 3 for mask in masks)
    assert all(descriptor.row_length <= 70 and descriptor.row_count <= 6 for descriptor in descriptors)
    assert all(descriptor.stride_sectors % 16 for descriptor in descriptors)
    assert any(descriptor.empty for descriptor in descriptors)
    assert any(min(cri_model.walk(descriptor), default=descriptor.base_sector) < descriptor.base_sector
               for descriptor in descriptors)

    rebuilt = []
    configuration = Configuration(masks=tuple(masks))
    for index, descriptor in enumerate(descriptors):
        for request in cri_model.descriptor_requests(index, 0, descriptor, configuration.masks):
            rebuilt.append(request.word | (request.channel << 64) | (index << 80))
    assert expected == rebuilt

