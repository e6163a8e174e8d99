#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tl1_ref.py    Reference model of the texture L1 outputs
# -----------------------------------------------------------------------------

import argparse
import sys

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

LANES           = 16
SELECT_BITS     = 7
TEXELS_PER_LINE = 64
TEXEL_BITS      = 32
LINE_BITS       = 24
TAG_BITS        = 16
BANKS           = 4
BEATS           = 8
TEXELS_PER_BEAT = 8

MASK32 = 0xFFFFFFFF


# -----------------------------------------------------------------------------
# L2 memory image
# -----------------------------------------------------------------------------

def texel_value(line, texel):
    """Texel word that L2 holds at (line, texel).

    Both steps are bijections on 32 bits, so every (line, texel) pair gives its
    own value and a texel from the wrong line or index never matches.
    """
    value = (((line & 0xFFFFFF) << 6) | (texel & 0x3F)) & MASK32
    value = (value * 0x9E3779B1) & MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    return value


def fill_beat(line, beat):
    """256-bit fill beat: texels 8b to 8b+7, texel 8b in bits 31:0."""
    data = 0
    for k in range(TEXELS_PER_BEAT):
        data |= texel_value(line, beat * TEXELS_PER_BEAT + k) << (TEXEL_BITS * k)
    return data


# -----------------------------------------------------------------------------
# Quad
# -----------------------------------------------------------------------------

class Quad:
    """One request: two line addresses, sixteen selects and a tag.

    A select is (use_line1, texel).
    """

    def __init__(self, line0, line1, selects, tag):
        assert len(selects) == LANES
        self.line0 = line0 & 0xFFFFFF
        self.line1 = line1 & 0xFFFFFF
        self.selects = [(bool(use_line1), texel & 0x3F) for use_line1, texel in selects]
        self.tag = tag & 0xFFFF

    def select_field(self):
        field = 0
        for lane, (use_line1, texel) in enumerate(self.selects):
            field |= ((int(use_line1) << 6) | texel) << (SELECT_BITS * lane)
        return field

    def lane_line(self, lane):
        use_line1, _ = self.selects[lane]
        return self.line1 if use_line1 else self.line0

    def named(self):
        """(line0 named, line1 named)."""
        return (any(not use for use, _ in self.selects), any(use for use, _ in self.selects))

    def named_lines(self):
        """Distinct line addresses that the selects name, in order line0, line1."""
        lines = []
        for lane in range(LANES):
            line = self.lane_line(lane)
            if line not in lines:
                lines.append(line)
        return sorted(lines, key=lambda line: (line != self.line0, line))

    def passes(self):
        """Bank passes under the planning rule.

        Each pass takes, for every bank, the row of the lowest-numbered lane
        still unread in that bank, and reads every lane on that row. A row is
        the pair (line, texel bits 5:4), because distinct named lines sit in
        distinct line slots.
        """
        remaining = list(range(LANES))
        count = 0
        while remaining:
            chosen = {}
            for lane in remaining:
                _, texel = self.selects[lane]
                bank = (texel >> 2) & 3
                if bank not in chosen:
                    chosen[bank] = (self.lane_line(lane), texel >> 4)
            remaining = [lane for lane in remaining
                         if chosen[(self.selects[lane][1] >> 2) & 3]
                         != (self.lane_line(lane), self.selects[lane][1] >> 4)]
            count += 1
        return count


# -----------------------------------------------------------------------------
# Expected outputs
# -----------------------------------------------------------------------------

def texel_output(quad):
    """512-bit tex_data of a quad: lane i in bits 32i+31:32i."""
    data = 0
    for lane, (_, texel) in enumerate(quad.selects):
        data |= texel_value(quad.lane_line(lane), texel) << (TEXEL_BITS * lane)
    return data


def expected_stream(quads):
    """In-order texel outputs, (tag, data) per quad.

    Lookups, misses and fills change when a quad leaves but never what it
    carries, so the order of the requests and L2's contents fix the outputs.
    """
    return [(quad.tag, texel_output(quad)) for quad in quads]


def stream_counts(quads):
    """Counter totals that depend on the traffic alone."""
    return {
        "named_lines": sum(len(quad.named_lines()) for quad in quads),
        "extra_passes": sum(quad.passes() - 1 for quad in quads),
    }


# -----------------------------------------------------------------------------
# Round-robin victims
# -----------------------------------------------------------------------------

TAG_LINES = 64
GROUPS    = 4


class RoundRobinVictims:
    """Line slots of the tag array under the round-robin policy.

    The rule is that of the Adamant-TL1 Interface Specification, section 4.
    Slots form four groups by slot modulo 4, each with a pointer. Every quad is
    looked up against the candidates of the cycle before its lookup, one a
    group: the first slot at or after the pointer, in steps of four, that is
    not in `skipped` (lines pinned, or hit or taken by the quad in lookup, in
    that cycle). New lines take the candidates in group order from the group
    after the last victim's, passing over the quad's own hit lines.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.lines = [None] * TAG_LINES
        self.pointer = list(range(GROUPS))
        self.next_group = 0

    def slot_of(self, line):
        return self.lines.index(line) if line in self.lines else None

    def resident(self, line):
        return line in self.lines

    def candidate(self, group, skipped=()):
        for step in range(TAG_LINES // GROUPS):
            slot = (self.pointer[group] + GROUPS * step) % TAG_LINES
            if slot not in skipped:
                return slot
        return None

    def first_candidate(self, skipped=()):
        """Slot that a quad with one new line and no hit would take."""
        return self.candidate(self.next_group, skipped)

    def look_up(self, named_lines, skipped=()):
        """Victim slot of each new line, line 0 first: [(line, slot, old line)]."""
        hit_slots = {self.slot_of(line) for line in named_lines if self.resident(line)}
        new_lines = [line for line in named_lines if not self.resident(line)]
        taken = []
        for step in range(GROUPS):
            if len(taken) == len(new_lines):
                break
            group = (self.next_group + step) % GROUPS
            slot = self.candidate(group, skipped)
            if slot is None or slot in hit_slots:
                continue
            taken.append((group, slot))
        assert len(taken) == len(new_lines), "no victim for a new line"
        result = []
        for line, (group, slot) in zip(new_lines, taken):
            result.append((line, slot, self.lines[slot]))
            self.lines[slot] = line
            self.pointer[group] = (slot + GROUPS) % TAG_LINES
            self.next_group = (group + 1) % GROUPS
        return result


# -----------------------------------------------------------------------------
# Pseudo-random victims
# -----------------------------------------------------------------------------

LFSR_BITS = 20
LFSR_MASK = (1 << LFSR_BITS) - 1

# The core leaves reset at the second edge after rst_n rises, with the LFSR
# at its seed
LFSR_SEED_EDGE = 2


def lfsr_step(value):
    """One shift of the LFSR, x^20 + x^17 + 1: bit 19 XOR bit 16 enters bit 0."""
    feedback = ((value >> 19) ^ (value >> 16)) & 1
    return ((value << 1) | feedback) & LFSR_MASK


class PseudoRandomVictims:
    """Line slots of the tag array under the pseudo-random policy.

    The rule is that of the Adamant-TL1 Specification, section 4.4. A quad
    alone in the pipeline, taken at edge n after rst_n rose, completes lookup
    in its first cycle at A and takes the start positions and the group order
    of the LFSR value held after edge n, the seed stepped n - 2 times. Each
    group offers the first slot at or after its start position, in steps of
    four and wrapping round, that is not in `skipped` (lines pinned). New lines
    take the candidates in group order, passing over the quad's own hit lines.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.lines = [None] * TAG_LINES
        self.edge = LFSR_SEED_EDGE
        self.value = 1

    def lfsr_at(self, edge):
        assert edge >= self.edge, "edges must not go back"
        while self.edge < edge:
            self.value = lfsr_step(self.value)
            self.edge += 1
        return self.value

    def order(self, edge):
        """(group order, start position of each group) for a quad taken at `edge`."""
        value = self.lfsr_at(edge)
        first = (value >> 17) & 3
        starts = [(value >> (4 * group)) & 0xF for group in range(GROUPS)]
        return [(first + step) % GROUPS for step in range(GROUPS)], starts

    def slot_of(self, line):
        return self.lines.index(line) if line in self.lines else None

    def resident(self, line):
        return line in self.lines

    def candidate(self, group, start, skipped=()):
        for step in range(TAG_LINES // GROUPS):
            slot = GROUPS * ((start + step) % (TAG_LINES // GROUPS)) + group
            if slot not in skipped:
                return slot
        return None

    def first_candidate(self, edge, skipped=()):
        """Slot that a quad taken at `edge` with one new line and no hit would take."""
        groups, starts = self.order(edge)
        return self.candidate(groups[0], starts[groups[0]], skipped)

    def look_up(self, named_lines, edge, skipped=()):
        """Victim slot of each new line, line 0 first: [(line, slot, old line)]."""
        groups, starts = self.order(edge)
        hit_slots = {self.slot_of(line) for line in named_lines if self.resident(line)}
        new_lines = [line for line in named_lines if not self.resident(line)]
        taken = []
        for group in groups:
            if len(taken) == len(new_lines):
                break
            slot = self.candidate(group, starts[group], skipped)
            if slot is None or slot in hit_slots:
                continue
            taken.append(slot)
        assert len(taken) == len(new_lines), "no victim for a new line"
        result = []
        for line, slot in zip(new_lines, taken):
            result.append((line, slot, self.lines[slot]))
            self.lines[slot] = line
        return result


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test(inject_error=False):
    failures = []

    def check(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: expected {wanted!r}, seen {seen!r}")

    # Memory image is one to one
    values = {texel_value(line, texel) for line in (0, 1, 0x7FF, 0xFFFFFF) for texel in range(64)}
    check("distinct texel values", len(values), 4 * 64)
    check("texel value of line 0x000123 texel 5", texel_value(0x123, 5), 0xF4B7F5B7)

    # Fill beat layout
    beat = fill_beat(0x4A, 3)
    check("beat 3 low word", beat & MASK32, texel_value(0x4A, 24))
    check("beat 3 high word", beat >> 224, texel_value(0x4A, 31))

    # Lane routing across both lines
    selects = [(lane % 2 == 1, lane * 4) for lane in range(LANES)]
    quad = Quad(0x100, 0x200, selects, 0xBEEF)
    tag, data = expected_stream([quad])[0]
    check("tag", tag, 0xBEEF)
    check("lane 0", data & MASK32, texel_value(0x100, 0))
    check("lane 1", (data >> 32) & MASK32, texel_value(0x200, 4))
    check("lane 15", data >> 480, texel_value(0x200, 60))

    # Select field packing
    check("select field lane 1", (quad.select_field() >> 7) & 0x7F, 0x44)

    # Pass counts
    bilinear = [(False, t) for t in (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15)]
    check("one-row quad passes", Quad(1, 1, bilinear, 0).passes(), 1)
    four_rows = [(False, 16 * (lane // 4) + lane % 4) for lane in range(LANES)]
    check("four-row quad passes", Quad(1, 2, four_rows, 0).passes(), 4)
    two_lines = [(lane >= 8, lane % 4) for lane in range(LANES)]
    check("bank 0 row 0 of two lines", Quad(1, 2, two_lines, 0).passes(), 2)
    check("bank 0 row 0 of one line twice", Quad(3, 3, two_lines, 0).passes(), 1)

    # Named lines
    check("both lines named", Quad(1, 2, two_lines, 0).named_lines(), [1, 2])
    check("equal lines counted once", Quad(3, 3, two_lines, 0).named_lines(), [3])
    check("line 1 unnamed", Quad(1, 2, four_rows, 0).named_lines(), [1])
    check("line 0 unnamed", Quad(1, 2, [(True, 0)] * LANES, 0).named_lines(), [2])

    # Round robin: slot order from reset, then the two rows of the 65th line
    def filled():
        victims = RoundRobinVictims()
        slots = []
        for index in range(0, 64, 2):
            slots += [slot for _, slot, _ in victims.look_up([1000 + index, 1001 + index])]
        return victims, slots

    victims, slots = filled()
    check("first 64 victims", slots, list(range(64)))
    first = victims.look_up([1000, 2000])
    later = [victims.look_up([2001 + index])[0][1] for index in range(4)]
    check("65th line, alone", (first[0][1], later), (1, [2, 3, 0, 5]))
    check("65th line replaces slot 1's line", first[0][2], 1001)

    victims, _ = filled()
    first = victims.look_up([1000, 2000], skipped={0})
    later = [victims.look_up([2001 + index])[0][1] for index in range(4)]
    check("65th line behind a hit on slot 0", (first[0][1], later), (4, [1, 2, 3, 8]))

    victims, _ = filled()
    check("two new lines, line 0 first", [slot for _, slot, _ in victims.look_up([3000, 3001])], [0, 1])
    check("next group after line 1's victim", victims.first_candidate(), 2)

    # LFSR: the seed shifted up, bit 16 fed back from the 17th step and bit
    # 19 from the 20th
    victims = PseudoRandomVictims()
    check("LFSR at the seed edge", victims.lfsr_at(LFSR_SEED_EDGE), 1)
    check("LFSR after 16 steps", victims.lfsr_at(LFSR_SEED_EDGE + 16), 0x10000)
    check("LFSR after 17 steps", victims.lfsr_at(LFSR_SEED_EDGE + 17), 0x20001)
    check("LFSR after 19 steps", victims.lfsr_at(LFSR_SEED_EDGE + 19), 0x80004)
    check("LFSR after 20 steps", victims.lfsr_at(LFSR_SEED_EDGE + 20), 0x00009)
    period_start = lfsr_step(0x5A5A5)
    value = period_start
    for _ in range(LFSR_MASK - 1):
        value = lfsr_step(value)
    check("LFSR period 2^20 - 1", lfsr_step(value), period_start)

    # Pseudo-random victims: value 0x6_3E21 puts group 3 first (bits 18:17),
    # and its start positions are 1, 2, 14 and 3
    victims = PseudoRandomVictims()
    victims.value, victims.edge = 0x63E21, 100
    check("group order and starts", victims.order(100), ([3, 0, 1, 2], [1, 2, 14, 3]))
    check("two new lines, line 0 first", [slot for _, slot, _ in victims.look_up([7, 8], 100)], [15, 4])
    check("own hit line passed over", [slot for _, slot, _ in victims.look_up([7, 9], 100)], [4])
    check("pinned slot stepped over", victims.first_candidate(100, skipped={15, 19}), 23)

    # Deliberate fault
    if inject_error:
        check("deliberately wrong lane 0", data & MASK32, texel_value(0x100, 1))

    for failure in failures:
        print(f"self-test FAIL {failure}")
    print("self-test PASS" if not failures else f"self-test FAIL ({len(failures)} checks)")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Texture L1 reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model against known values")
    parser.add_argument("--inject-error", action="store_true", help="add a check that must fail")
    arguments = parser.parse_args()
    if arguments.self_test or arguments.inject_error:
        sys.exit(0 if self_test(arguments.inject_error) else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
