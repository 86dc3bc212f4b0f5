"""Node lines of the tree and an ART builder that places them in a memory image."""

LINE_BYTES = 64
KEY_BYTES = 16
KEY_MAX = (1 << 128) - 1
VALUE_MASK = (1 << 60) - 1
ADDRESS_MASK = (1 << 48) - 1
LINE_INDEX_LIMIT = 65536

NODE4, NODE16, NODE48, NODE256, LEAF = range(5)
ENTRIES_PER_LINE = 8


def key_byte(key, index):
    return (key >> (8 * (KEY_BYTES - 1 - index))) & 0xFF


def with_key_byte(key, index, value):
    shift = 8 * (KEY_BYTES - 1 - index)
    return (key & ~(0xFF << shift) & KEY_MAX) | (value << shift)


def byte_mask(first, last):
    """Mask of key bytes first..last-1 (empty when last <= first)."""
    mask = 0
    for index in range(first, last):
        mask |= 0xFF << (8 * (KEY_BYTES - 1 - index))
    return mask


def key_head(key, count):
    """The first count bytes of a key as a number."""
    return key >> (8 * (KEY_BYTES - count))


def type_for_children(count):
    if count <= 4:
        return NODE4
    if count <= 16:
        return NODE16
    if count <= 48:
        return NODE48
    return NODE256


def child_slot(node_type, child_bytes, byte):
    """Slot of child byte among the node's sorted child bytes."""
    if node_type in (NODE4, NODE16):
        return child_bytes.index(byte)
    if node_type == NODE48:
        return sum(1 for b in child_bytes if b < byte)
    return byte


# Line encoders

def inner_line(node_type, depth, prefix_len, children, prefix_key, child_bytes, count=None):
    """Header line of an inner node.

    prefix_key is a key whose bytes depth-prefix_len..depth-1 are stored as the
    prefix. count defaults to the number of child bytes and can be forced to
    build a malformed Node4 or Node16.
    """
    assert 0 <= depth < 16 and 0 <= prefix_len < 16
    line = node_type | depth << 8 | prefix_len << 12
    line |= (children & ADDRESS_MASK) << 32
    prefix_first = max(depth - prefix_len, 0)
    line |= (prefix_key & byte_mask(prefix_first, depth)) << 128
    if node_type in (NODE4, NODE16):
        if count is None:
            count = len(child_bytes)
        assert 0 <= count < 512 and len(child_bytes) <= 32
        line |= count << 16
        for index, byte in enumerate(child_bytes):
            line |= byte << (256 + 8 * index)
    else:
        for byte in child_bytes:
            line |= 1 << (256 + byte)
    return line


def pointer_line(addresses):
    """Child-pointer line with up to eight 48-bit addresses (None leaves an entry 0)."""
    assert len(addresses) <= ENTRIES_PER_LINE
    line = 0
    for entry, address in enumerate(addresses):
        if address is not None:
            line |= (address & ADDRESS_MASK) << (64 * entry)
    return line


def leaf_line(key, value):
    return LEAF | (key & KEY_MAX) << 128 | (value & VALUE_MASK) << 256


def raw_line(node_type, depth=0, prefix_len=0, count=0, children=0):
    """Header fields without any checks, for lines of an invalid type."""
    return node_type | depth << 8 | prefix_len << 12 | count << 16 | (children & ADDRESS_MASK) << 32


class Memory:
    """Sparse image of 64-byte lines, with a bump allocator and an error map.

    errors maps a line index to its flag in the case files: 1 for an SLVERR
    response, 2 for an OKAY response with rlast low.
    """

    def __init__(self, first_line=16):
        self.lines = {}
        self.errors = {}
        self.next_line = first_line

    def allocate(self, count):
        first = self.next_line
        self.next_line += count
        assert self.next_line <= LINE_INDEX_LIMIT, "memory image is full"
        return first

    def put(self, line_index, value):
        assert 0 <= line_index < LINE_INDEX_LIMIT
        self.lines[line_index] = value

    def get(self, line_index, default=0):
        return self.lines.get(line_index, default)

    def put_node(self, value):
        line_index = self.allocate(1)
        self.put(line_index, value)
        return line_index * LINE_BYTES


def place_inner(memory, node_type, depth, prefix_len, prefix_key, children, count=None, low_bits=0):
    """Place an inner node whose children (byte -> child address) are already placed."""
    child_bytes = sorted(children)
    slots = {byte: child_slot(node_type, child_bytes, byte) for byte in child_bytes}
    pointer_lines = max(slots.values()) // ENTRIES_PER_LINE + 1 if slots else 1
    header = memory.allocate(1 + pointer_lines)
    first_pointer = header + 1

    entries = [[None] * ENTRIES_PER_LINE for _ in range(pointer_lines)]
    for byte, slot in slots.items():
        entries[slot // ENTRIES_PER_LINE][slot % ENTRIES_PER_LINE] = children[byte] | low_bits
    for index, line_entries in enumerate(entries):
        # Node256 groups without a child are never read, so they stay out of the image
        if any(address is not None for address in line_entries):
            memory.put(first_pointer + index, pointer_line(line_entries))

    children_address = first_pointer * LINE_BYTES | low_bits
    memory.put(header, inner_line(node_type, depth, prefix_len, children_address,
                                  prefix_key, child_bytes, count))
    return header * LINE_BYTES


def build_tree(memory, pairs, low_bits=0):
    """Build an ART over sorted, distinct (key, value) pairs and return the root address.

    Every inner node stores the full path above it as its prefix, so prefix_len
    is depth minus the parent's depth minus one (depth itself at the root). The
    node type follows the child count. low_bits is ORed into every stored
    address, which the walk must ignore.
    """
    keys = [key for key, _ in pairs]
    assert keys and all(a < b for a, b in zip(keys, keys[1:])), "keys must be sorted and distinct"
    return _build(memory, pairs, 0, low_bits)


def _build(memory, pairs, first_byte, low_bits):
    if len(pairs) == 1:
        key, value = pairs[0]
        return memory.put_node(leaf_line(key, value))

    low_key, high_key = pairs[0][0], pairs[-1][0]
    depth = first_byte
    while key_byte(low_key, depth) == key_byte(high_key, depth):
        depth += 1

    groups = {}
    for pair in pairs:
        groups.setdefault(key_byte(pair[0], depth), []).append(pair)

    children = {byte: _build(memory, group, depth + 1, low_bits) for byte, group in groups.items()}
    return place_inner(memory, type_for_children(len(groups)), depth, depth - first_byte,
                       low_key, children, low_bits=low_bits)


# Malformed nodes

MALFORMED_KINDS = (
    "type5", "type6", "type7",
    "depth_equal", "depth_lower",
    "prefix_too_long", "root_prefix_too_long",
    "node4_count0", "node4_count5", "node16_count0", "node16_count17",
)


def build_malformed(memory, kind, value_base=0):
    """Build a small tree that holds one malformed node and return (root, good keys).

    The root is a Node4 at depth 2 whose first child (byte 0x10) is a good leaf
    and whose second child (byte 0x20) is the malformed node, so a scan of the
    whole tree sends one record before it ends on the bad node. For
    root_prefix_too_long the root itself is malformed.
    """
    good_key = 0x10 << 104 | 0x0123
    good = memory.put_node(leaf_line(good_key, value_base + 1))
    bad_key = 0x20 << 104 | 0x40 << 96

    # leaf under the bad node so that its children field points somewhere real
    spare = memory.put_node(leaf_line(bad_key | 0x77, value_base + 2))

    if kind in ("type5", "type6", "type7"):
        bad = memory.put_node(raw_line(int(kind[-1]), depth=3, count=1))
    elif kind in ("depth_equal", "depth_lower"):
        depth = 2 if kind == "depth_equal" else 1
        bad = place_inner(memory, NODE4, depth, 0, bad_key, {0x40: spare})
    elif kind == "prefix_too_long":
        bad = place_inner(memory, NODE4, 3, 4, bad_key, {0x40: spare})
    elif kind in ("node4_count0", "node4_count5"):
        count = int(kind[-1])
        bad = place_inner(memory, NODE4, 3, 0, bad_key, {0x40: spare}, count=count)
    elif kind in ("node16_count0", "node16_count17"):
        count = 0 if kind.endswith("0") else 17
        bad = place_inner(memory, NODE16, 3, 0, bad_key, {0x40: spare}, count=count)
    elif kind == "root_prefix_too_long":
        bad = place_inner(memory, NODE4, 3, 0, bad_key, {0x40: spare})
        root = place_inner(memory, NODE4, 2, 3, 0, {0x10: good, 0x20: bad})
        return root, []
    else:
        raise ValueError(kind)

    root = place_inner(memory, NODE4, 2, 2, 0, {0x10: good, 0x20: bad})
    return root, [good_key]
