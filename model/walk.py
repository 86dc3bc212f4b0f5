"""The walk of one scan, which fixes its records, its line reads and its visits."""

from collections import namedtuple

from model.nodes import (
    ENTRIES_PER_LINE, KEY_MAX, LEAF, LINE_BYTES, NODE4, NODE16, NODE48, VALUE_MASK,
    byte_mask, key_byte, key_head, with_key_byte,
)

END_LIMIT = 1
END_UPPER = 2
END_TREE = 3
END_READ_ERROR = 4
END_BAD_NODE = 5

LINE_INDEX_MASK = (1 << 42) - 1

ScanResult = namedtuple("ScanResult", "records reason count reads visits")
ScanResult.__doc__ = """Outcome of one scan.

records are the (key, value) pairs of the data records in order, reads the
line indices (byte address bits 47:6) of every line read in order, and visits
the node lines that arrived, each resumed node and each line that ended the
scan included.
"""

StackEntry = namedtuple("StackEntry", "address node_type child depth")


def data_record(key, value):
    return (key & KEY_MAX) << 60 | (value & VALUE_MASK)


def status_record(reason, count):
    return 1 << 191 | reason << 188 | (count & 0xFFFF)


def line_index(address):
    return (address >> 6) & LINE_INDEX_MASK


# Header fields

def field(line, low, width):
    return (line >> low) & ((1 << width) - 1)


def node_depth(line):
    return field(line, 8, 4)


def node_prefix_len(line):
    return field(line, 12, 4)


def node_count(line):
    return field(line, 16, 9)


def node_children(line):
    return field(line, 32, 48)


def node_prefix(line):
    return field(line, 128, 128)


def find_child(line, node_type, start):
    """Smallest child byte at or above start and its slot, or None."""
    if start > 255:
        return None
    if node_type in (NODE4, NODE16):
        best = None
        for index in range(node_count(line)):
            byte = field(line, 256 + 8 * index, 8)
            if byte >= start and (best is None or byte < best[0]):
                best = (byte, index)
        return best
    bitmap = field(line, 256, 256)
    for byte in range(start, 256):
        if bitmap >> byte & 1:
            slot = bin(bitmap & ((1 << byte) - 1)).count("1") if node_type == NODE48 else byte
            return byte, slot
    return None


def is_bad_inner(line, node_type, stack):
    depth = node_depth(line)
    if stack and depth <= stack[-1].depth:
        return True
    if node_prefix_len(line) > depth:
        return True
    if node_type == NODE4 and not 1 <= node_count(line) <= 4:
        return True
    if node_type == NODE16 and not 1 <= node_count(line) <= 16:
        return True
    return False


def merge_prefix(key, line, depth):
    mask = byte_mask(depth - node_prefix_len(line), depth)
    return (key & ~mask & KEY_MAX) | (node_prefix(line) & mask)


def scan(memory, errors, lower, upper, root, limit):
    """Run one scan over memory (line index -> line) with errors (line indices)."""
    records = []
    reads = []
    visits = 0

    def finish(reason):
        return ScanResult(records, reason, len(records), reads, visits)

    # start
    if limit == 0:
        return finish(END_LIMIT)
    if lower > upper:
        return finish(END_UPPER)
    key = 0
    stack = []
    seeking = True
    address = root
    resumed = None

    while True:
        # node line arrives
        index = line_index(address)
        reads.append(index)
        visits += 1
        if index in errors:
            return finish(END_READ_ERROR)
        line = memory.get(index, 0)
        node_type = line & 7
        if node_type > LEAF:
            return finish(END_BAD_NODE)

        start = None
        if resumed is not None:
            # resumed node
            node_type, depth = resumed.node_type, resumed.depth
            key = merge_prefix(key, line, depth)
            start = resumed.child + 1
        elif node_type == LEAF:
            # leaf
            leaf_key = field(line, 128, 128)
            if not (seeking and leaf_key < lower):
                if leaf_key > upper:
                    return finish(END_UPPER)
                records.append((leaf_key, field(line, 256, 60)))
                if len(records) == limit:
                    return finish(END_LIMIT)
        else:
            # inner node by descent
            if is_bad_inner(line, node_type, stack):
                return finish(END_BAD_NODE)
            depth = node_depth(line)
            key = merge_prefix(key, line, depth)
            if not seeking:
                start = 0
            elif key_head(key, depth) < key_head(lower, depth):
                start = None
            elif key_head(key, depth) > key_head(lower, depth):
                seeking = False
                start = 0
            else:
                start = key_byte(lower, depth)

        # search
        found = find_child(line, node_type, start) if start is not None else None
        if found is not None:
            byte, slot = found
            key = with_key_byte(key, depth, byte)
            if seeking and byte > key_byte(lower, depth):
                seeking = False
            if key_head(key, depth + 1) > key_head(upper, depth + 1):
                return finish(END_UPPER)
            stack.append(StackEntry(address, node_type, byte, depth))
            pointer_address = node_children(line) + LINE_BYTES * (slot // ENTRIES_PER_LINE)
            pointer_index = line_index(pointer_address)
            reads.append(pointer_index)
            if pointer_index in errors:
                return finish(END_READ_ERROR)
            pointer = memory.get(pointer_index, 0)
            address = field(pointer, 64 * (slot % ENTRIES_PER_LINE), 48)
            resumed = None
            continue

        # pop
        while True:
            if not stack:
                return finish(END_TREE)
            entry = stack.pop()
            if entry.child != 255:
                break
        address = entry.address
        resumed = entry


def expected_records(result):
    """The 192-bit records of a scan, its status record last."""
    records = [data_record(key, value) for key, value in result.records]
    records.append(status_record(result.reason, result.count))
    return records
