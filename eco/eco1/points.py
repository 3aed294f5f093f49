# Points of the 1.0 gap skip that the 1.1 patch takes over, as functions of
# the scoreboard registers, written from the skip logic of gd_scoreboard.
CARRIERS = 16
WINDOW = 32
SLOT_BITS = 5

# Register names as regular expressions, with the chance of a one. Gap bits
# are rare, so that skips without a filled slot after the gap are common.
REGISTERS = [
    (r"scoreboard\.skip_index_q\[\d+\]", 0.5),
    (r"scoreboard\.skip_gap_q\[\d+\]", 0.03),
    (r"scoreboard\.skip_missing_q\[\d+\]", 0.5),
    (r"scoreboard\.g_carrier\[\d+\]\.u_carrier\.head_q\[\d+\]", 0.5),
    (r"scoreboard\.g_carrier\[\d+\]\.u_carrier\.ahead_valid_q", 0.5),
]

POINTS = [f"skip_passed[{slot}]" for slot in range(WINDOW)] + [f"skip_free[{slot}]" for slot in range(WINDOW)]


def word(registers, name, bits):
    return sum(registers[f"{name}[{bit}]"] << bit for bit in range(bits))


def compute(registers):
    index = word(registers, "scoreboard.skip_index_q", 4)
    gap = word(registers, "scoreboard.skip_gap_q", WINDOW)
    missing = word(registers, "scoreboard.skip_missing_q", SLOT_BITS + 1)
    carrier = f"scoreboard.g_carrier[{index}].u_carrier"
    start = word(registers, f"{carrier}.head_q", 16)
    ahead_live = registers[f"{carrier}.ahead_valid_q"]

    gap_first = (gap & -gap).bit_length() - 1 if gap else 0
    move = gap_first if gap else missing
    step = move % WINDOW
    every = move >> SLOT_BITS
    if gap == 0 and ahead_live:
        step = 0
        every = 1

    result = {}
    for slot in range(WINDOW):
        offset = (slot - start) % WINDOW
        passed = every | (1 if offset < step else 0)
        free = passed | (missing >> SLOT_BITS) | (1 if offset < missing % WINDOW else 0)
        result[f"skip_passed[{slot}]"] = passed
        result[f"skip_free[{slot}]"] = free
    return result
