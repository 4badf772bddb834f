# Term descriptors

MAX_AGE = 127


def pack_descriptor(delay, chain_a, chain_b, chain_c, offset_b, offset_c):
    return (delay & 0x7F) | (chain_a & 3) << 7 | (chain_b & 3) << 9 | (chain_c & 3) << 11 \
        | (offset_b & 0xF) << 13 | (offset_c & 0xF) << 17


def unpack_descriptor(descriptor):
    return {
        "delay": descriptor & 0x7F,
        "chain_a": (descriptor >> 7) & 3,
        "chain_b": (descriptor >> 9) & 3,
        "chain_c": (descriptor >> 11) & 3,
        "offset_b": (descriptor >> 13) & 0xF,
        "offset_c": (descriptor >> 17) & 0xF,
    }


def operand_ages(descriptor):
    """Return (chain_a, chain_b, chain_c, age_a, age_b, age_c)."""
    fields = unpack_descriptor(descriptor)
    delay = fields["delay"]
    return (fields["chain_a"], fields["chain_b"], fields["chain_c"],
            delay, delay + fields["offset_b"], delay + fields["offset_c"])


def oldest_age(descriptor):
    fields = unpack_descriptor(descriptor)
    return fields["delay"] + max(fields["offset_b"], fields["offset_c"])


def in_range(descriptor):
    """Return whether every operand lies within the 128-sample history."""
    return oldest_age(descriptor) <= MAX_AGE
