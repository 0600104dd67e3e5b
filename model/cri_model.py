"""Reference model of the requests that Hoverfly-CRI issues for a list of descriptors."""

import argparse
import json
import sys
from dataclasses import dataclass, field

ADDR_BITS = 43
ADDR_MASK = (1 << ADDR_BITS) - 1
SECTOR_SHIFT = 5
SLOT_BITS = 5
NSLOTS = 32
NCHAN = 16
NMASKS = 4
NLANES = 4
CREDIT_BITS = 6
RESET_MASKS = tuple(1 << i for i in range(NMASKS))
RESET_CREDIT_LIMIT = 8

# descriptor fields: name, low bit, width
DESCRIPTOR_FIELDS = (
    ("base", 0, 48),
    ("stride", 48, 32),
    ("row_length", 80, 12),
    ("row_count", 92, 12),
    ("attributes", 104, 8),
    ("reserved", 112, 16),
)

# request fields
REQUEST_SLOT_LOW = 43
REQUEST_ATTRIBUTES_LOW = 48


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class Descriptor:
    base: int
    stride: int
    row_length: int
    row_count: int
    attributes: int = 0
    reserved: int = 0

    @classmethod
    def decode(cls, word):
        values = {name: bits(word, low, width) for name, low, width in DESCRIPTOR_FIELDS}
        return cls(**values)

    def encode(self):
        word = 0
        for name, low, width in DESCRIPTOR_FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"descriptor field {name} = {value:#x} does not fit in {width} bits")
            word |= value << low
        return word

    @property
    def base_sector(self):
        return self.base >> SECTOR_SHIFT

    @property
    def stride_sectors(self):
        return self.stride >> SECTOR_SHIFT

    @property
    def empty(self):
        return self.row_length == 0 or self.row_count == 0

    @property
    def sector_count(self):
        return self.row_length * self.row_count


@dataclass(frozen=True)
class Configuration:
    masks: tuple = RESET_MASKS
    credit_limits: tuple = (RESET_CREDIT_LIMIT,) * NCHAN

    def __post_init__(self):
        if len(self.masks) != NMASKS:
            raise ValueError(f"expected {NMASKS} masks, got {len(self.masks)}")
        if len(self.credit_limits) != NCHAN:
            raise ValueError(f"expected {NCHAN} credit limits, got {len(self.credit_limits)}")
        object.__setattr__(self, "masks", tuple(mask & ADDR_MASK for mask in self.masks))
        for limit in self.credit_limits:
            if not 0 <= limit < (1 << CREDIT_BITS):
                raise ValueError(f"credit limit {limit} does not fit in {CREDIT_BITS} bits")
        object.__setattr__(self, "credit_limits", tuple(self.credit_limits))


@dataclass(frozen=True)
class Request:
    index: int
    slot: int
    sector: int
    channel: int
    word: int
    last: bool


@dataclass
class Outcome:
    requests: list = field(default_factory=list)
    queues: dict = field(default_factory=dict)
    retired: list = field(default_factory=list)
    stalled: list = field(default_factory=list)


def walk(descriptor):
    """Sector addresses of a descriptor in walk order, row by row."""
    for row in range(descriptor.row_count):
        row_start = descriptor.base_sector + row * descriptor.stride_sectors
        for column in range(descriptor.row_length):
            yield (row_start + column) & ADDR_MASK


def groups(descriptor):
    """Successive groups of up to four sectors; a group runs on into the next row."""
    sectors = list(walk(descriptor))
    return [sectors[start:start + NLANES] for start in range(0, len(sectors), NLANES)]


def parity(value):
    return bin(value).count("1") & 1


def channel_of(sector, masks):
    channel = 0
    for bit, mask in enumerate(masks):
        channel |= parity(sector & mask) << bit
    return channel


def request_word(sector, slot, attributes):
    return (sector & ADDR_MASK) | (slot << REQUEST_SLOT_LOW) | (attributes << REQUEST_ATTRIBUTES_LOW)


def descriptor_requests(index, slot, descriptor, masks):
    sectors = list(walk(descriptor))
    requests = []
    for position, sector in enumerate(sectors):
        requests.append(Request(
            index=index,
            slot=slot,
            sector=sector,
            channel=channel_of(sector, masks),
            word=request_word(sector, slot, descriptor.attributes),
            last=position == len(sectors) - 1,
        ))
    return requests


def as_descriptor(value):
    if isinstance(value, Descriptor):
        return value
    return Descriptor.decode(value)


def run(entries, configuration=Configuration()):
    """Requests, per-queue order and retire set for (slot, descriptor) entries in intake order.

    A slot may appear more than once, because the CRI hands a slot out again after it retires,
    so its earlier holder's requests come first in every queue of that slot.
    """
    outcome = Outcome()
    for index, (slot, value) in enumerate(entries):
        if not 0 <= slot < NSLOTS:
            raise ValueError(f"slot {slot} out of range")
        descriptor = as_descriptor(value)
        requests = descriptor_requests(index, slot, descriptor, configuration.masks)
        outcome.requests.extend(requests)
        for request in requests:
            outcome.queues.setdefault((request.slot, request.channel), []).append(request)

        # A channel with limit 0 never has credit, so its requests stay queued and the slot stays busy.
        if any(configuration.credit_limits[request.channel] == 0 for request in requests):
            outcome.stalled.append(index)
        else:
            outcome.retired.append(index)

    outcome.queues = dict(sorted(outcome.queues.items()))
    return outcome


# command line

def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


def case_descriptor(entry):
    if "data" in entry:
        return Descriptor.decode(number(entry["data"]))
    return Descriptor(
        base=number(entry.get("base", 0)),
        stride=number(entry.get("stride", 0)),
        row_length=number(entry.get("row_length", 0)),
        row_count=number(entry.get("row_count", 0)),
        attributes=number(entry.get("attributes", 0)),
        reserved=number(entry.get("reserved", 0)),
    )


def load_case(case):
    masks = tuple(number(mask) for mask in case.get("masks", RESET_MASKS))
    limits = tuple(number(limit) for limit in case.get("credit_limits", (RESET_CREDIT_LIMIT,) * NCHAN))
    entries = [(number(entry["slot"]), case_descriptor(entry)) for entry in case["descriptors"]]
    return entries, Configuration(masks=masks, credit_limits=limits)


def report_lines(outcome, entries):
    lines = []
    for (slot, channel), requests in outcome.queues.items():
        for request in requests:
            lines.append(f"slot {slot:2d} channel {channel:2d} request {request.word:016x} descriptor {request.index}")
    for index in outcome.retired:
        lines.append(f"retire slot {entries[index][0]:2d} descriptor {index}")
    for index in outcome.stalled:
        lines.append(f"stalled slot {entries[index][0]:2d} descriptor {index}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the requests that Hoverfly-CRI issues for a JSON case.")
    parser.add_argument("case", help="JSON file with masks, credit_limits and descriptors (each with slot), or - for stdin")
    arguments = parser.parse_args(argv)

    if arguments.case == "-":
        case = json.load(sys.stdin)
    else:
        with open(arguments.case) as handle:
            case = json.load(handle)

    entries, configuration = load_case(case)
    outcome = run(entries, configuration)
    print("\n".join(report_lines(outcome, entries)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
