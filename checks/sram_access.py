import bisect
import re
import sys

STEER_MACROS = 4
STBC_SYMBOL_TONES = 1024

# Core reset edges, counted from the first edge that samples rst_n low
READY_RESET_EDGE = 3
LOGIC_RESET_EDGE = 4

# Register port
CONTROL = 0x00
MODE = 0x02
ARM_EDGE = 3
APPLY_DONE_EDGE = 6


def bits(value, width):
    return [(value >> i) & 1 for i in range(width)]


# TRACE
def read_trace(path):
    cycles = []
    registers = []
    clocks = gates = None
    last_cycle = None
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "C":
                values = [int(x) for x in fields[1:]]
                if len(values) != 22:
                    raise ValueError("short trace line: " + line.strip())
                cycles.append(values)
            elif fields[0] == "R":
                registers.append([int(x) for x in fields[1:]])
            elif fields[0] == "K":
                clocks = [int(x) for x in fields[1:]]
            elif fields[0] == "G":
                gates = [int(x) for x in fields[1:]]
            elif fields[0] == "E":
                last_cycle = int(fields[1])
    if clocks is None or gates is None or last_cycle is None:
        raise ValueError("the trace has no closing counts, so the run did not end normally")
    return cycles, registers, clocks, gates, last_cycle


# CORE RESETS
# Each reset is a run of cycles with rst_n low. Edge k of it is the edge that ends its cycle k - 1 from the start,
# so a cycle c with rst_n low is sampled at edge c + 1.
def core_resets(cycles):
    low = sorted(c[0] for c in cycles if c[1] == 0)
    resets = []
    for cycle in low:
        if resets and cycle == resets[-1][1] + 1:
            resets[-1][1] = cycle
        else:
            resets.append([cycle, cycle])
    # first edge, release edge (the first that samples rst_n high)
    return [(first + 1, last + 2) for first, last in resets]


# SETTINGS FROM THE REGISTER PORT
# Returns the arm edges of applies with the settings that they carry. An access is taken at the configuration edge
# that the acknowledge follows. An apply is armed at the third core edge after the edge that starts it, and an apply
# written while one is in flight starts when that one is done, with the staging values of that edge.
def applies(registers, resets):
    staging = 0
    arms = []
    pending = None
    busy_until = -1
    queued = None
    cfg_reset_edges = 0
    for cfg_edge, cycle, cfg_rst_n, req, ack, write, addr, wdata in registers:
        cfg_reset_edges = 0 if cfg_rst_n else cfg_reset_edges + 1
        if queued is not None and cfg_edge >= busy_until:
            arms.append([cycle + ARM_EDGE, staging, queued])
            busy_until = cfg_edge + APPLY_DONE_EDGE
            queued = None
        if pending is not None and ack and pending[0] == cfg_edge - 1:
            _, pending_cycle, p_write, p_addr, p_data = pending
            if p_write and p_addr == MODE:
                staging = p_data & 0x103
            if p_write and p_addr == CONTROL and p_data & 1:
                discard = bool(p_data & 4)
                if cfg_edge - 1 < busy_until:
                    queued = discard if queued is None else (queued or discard)
                else:
                    arms.append([pending_cycle + ARM_EDGE, staging, discard])
                    busy_until = cfg_edge - 1 + APPLY_DONE_EDGE
        pending = None
        if cfg_reset_edges >= LOGIC_RESET_EDGE:
            staging = 0
            queued = None
        if req and not ack and cfg_reset_edges < READY_RESET_EDGE:
            pending = (cfg_edge, cycle, write, addr, wdata)
    # An apply that reaches the core while it is in reset is armed at edge 4 after the release.
    for arm in arms:
        for first, release in resets:
            if first + LOGIC_RESET_EDGE - 1 <= arm[0] < release + LOGIC_RESET_EDGE - 1:
                arm[0] = release + LOGIC_RESET_EDGE - 1
    return sorted(arms, key=lambda a: a[0])


def armed_at(arms, resets, edge):
    """Settings armed at a core edge: (stbc, set, discard)."""
    value = 0
    latest = -1
    for arm_edge, settings, _ in arms:
        if arm_edge <= edge:
            value = settings
            latest = arm_edge
    for first, _ in resets:
        reset_edge = first + LOGIC_RESET_EDGE - 1
        if latest < reset_edge <= edge:
            value = 0
    return value & 1, (value >> 8) & 1


def main():
    trace_path, log_path, label = sys.argv[1], sys.argv[2], sys.argv[3]
    log = open(log_path).read()
    errors = []

    if "BENCH PASS" not in log:
        print("RUN %s: bench did not pass" % label)
        errors.append("bench did not pass")
    latency_match = re.search(r"^FIGURE latency_cycles (\d+)", log, re.M)
    if not latency_match:
        print("RESULT %s errors=1 no latency figure" % label)
        return 1
    latency = int(latency_match.group(1))

    cycles, registers, clocks, gate_mismatches, last_cycle = read_trace(trace_path)
    by_cycle = {c[0]: c for c in cycles}
    resets = core_resets(cycles)
    arms = applies(registers, resets)

    # The power-up reset covers every cycle before its release, since the synchronizers start unknown.
    def in_reset_window(cycle, before):
        for index, (first, release) in enumerate(resets):
            start = 0 if index == 0 else first + READY_RESET_EDGE - 2 - before
            if start <= cycle <= release + READY_RESET_EDGE:
                return True
        return False

    # OUTPUT TONES
    # A tone whose tout_valid is high in cycle X was issued in cycle X - L, the cycle that its macro read ends.
    outputs = [(c[0], c[8], c[9]) for c in cycles if c[7]]
    issue_cycles = set(x - latency for x, _, _ in outputs)

    # PACKETS
    # Input side: a packet start taken at edge P takes the settings armed at or before P. After a core reset tones
    # are dropped until a packet start is taken.
    input_packets = []
    stbc_writes_expected = 0
    seen_start = False
    current_stbc = 0
    position = 0
    reset_edges_third = [first + READY_RESET_EDGE - 1 for first, _ in resets]
    for c in cycles:
        cycle = c[0]
        if any(edge == cycle for edge in reset_edges_third):
            seen_start = False
        if not c[2]:
            continue
        take_edge = cycle + 1
        if c[3]:
            seen_start = True
            stbc, steer_set = armed_at(arms, resets, take_edge)
            input_packets.append((take_edge, stbc, steer_set))
            current_stbc = stbc
        if not seen_start:
            continue
        if c[4]:
            position = 0
        if current_stbc and position < STBC_SYMBOL_TONES:
            stbc_writes_expected += 1
        position += 1

    # Output packets follow the input packets in order. A core reset loses every packet whose start had not left.
    packet_of_output = []
    queue_index = 0
    current = None
    for x, packet_start, _ in outputs:
        if packet_start:
            # Skip packets taken before a core reset that came after their take and before this tone's issue.
            while queue_index < len(input_packets):
                take_edge = input_packets[queue_index][0]
                lost = any(take_edge <= first + READY_RESET_EDGE - 1 < x - latency for first, _ in resets)
                if not lost:
                    break
                queue_index += 1
            if queue_index >= len(input_packets):
                errors.append("output packet start at cycle %d has no input packet" % x)
                current = (0, 0, 0)
            else:
                current = input_packets[queue_index]
                queue_index += 1
        packet_of_output.append(current if current is not None else (0, 0, 0))

    # ACTIVE SET
    # A packet start adopts its set at the edge that ends its issue cycle, and a core reset returns it to 0 at edge 3.
    set_changes = [(first + READY_RESET_EDGE - 1, 0) for first, _ in resets]
    for (x, packet_start, _), packet in zip(outputs, packet_of_output):
        if packet_start:
            set_changes.append((x - latency + 1, packet[2]))
    set_changes.sort()
    change_edges = [edge for edge, _ in set_changes]

    def active_set(cycle):
        index = bisect.bisect_right(change_edges, cycle) - 1
        return set_changes[index][1] if index >= 0 else 0

    # STEERING WRITES
    # A word taken at edge P is written at P + 2 at the earliest, one word per edge, never at the edge that ends a
    # tone's issue cycle. Words taken before a load has begun with sld_first are dropped. The load restarts on a
    # core reset, a change of the active set and an apply with DISCARD_LOAD.
    # The interface loses words not written by edge 3 of a core reset, but the skid buffer is reset with the rest of
    # the logic at edge 4 and still writes at that edge. Such writes are expected and counted apart.
    discard_edges = sorted(a[0] for a in arms if a[2])
    changed_edges = [edge for edge, value in set_changes if active_set(edge - 1) != value]
    restart_edges = sorted([first + LOGIC_RESET_EDGE - 1 for first, _ in resets] + discard_edges
                           + [edge + 1 for edge in changed_edges])
    words = []
    started = False
    last_restart_seen = -1
    for c in cycles:
        cycle = c[0]
        if not c[10]:
            continue
        take_edge = cycle + 1
        restart_index = bisect.bisect_left(restart_edges, take_edge) - 1
        if restart_index > last_restart_seen:
            started = False
            last_restart_seen = restart_index
        keep = c[12] or started
        if c[12]:
            started = True
        if keep:
            words.append((cycle, c[11], 1 - active_set(cycle)))
    writes = []
    late_writes = 0
    previous = -10
    for take_cycle, row, word_set in words:
        write_cycle = max(take_cycle + 2, previous + 1)
        while write_cycle in issue_cycles:
            write_cycle += 1
        lost = any(take_cycle + 1 <= first + LOGIC_RESET_EDGE - 1 < write_cycle + 1 for first, _ in resets)
        if lost:
            continue
        if any(write_cycle + 1 == first + LOGIC_RESET_EDGE - 1 for first, _ in resets[1:]):
            late_writes += 1
        writes.append((write_cycle, row, word_set))
        previous = write_cycle

    # STEERING READS
    # A tone reads the macros when it starts a packet, when the tag is not valid, or when its set or group differs
    # from the tag's. A core reset and a write into the tag's set make the tag not valid.
    events = []
    for (x, packet_start, tone), packet in zip(outputs, packet_of_output):
        events.append((x - latency, 1, packet_start, tone >> 4, packet[2]))
    for write_cycle, row, word_set in writes:
        events.append((write_cycle, 0, row, word_set, 0))
    for first, _ in resets:
        events.append((first + LOGIC_RESET_EDGE - 2, 2, 0, 0, 0))
    events.sort()
    tag_valid = False
    tag_set = tag_group = 0
    expected_reads = set()
    expected_write_rows = {}
    for cycle, kind, a, b, c in events:
        if kind == 2:
            tag_valid = False
        elif kind == 0:
            expected_write_rows[cycle] = a
            if tag_valid and b == tag_set:
                tag_valid = False
        else:
            packet_start, group, packet_set = a, b, c
            steer_set = packet_set if packet_start else active_set(cycle)
            if packet_start or not tag_valid or steer_set != tag_set or group != tag_group:
                expected_reads.add(cycle)
                tag_valid = True
                tag_set, tag_group = steer_set, group

    # OBSERVED STEERING ACCESSES
    read_cycles = set()
    write_cycles = {}
    steer_reads = [0] * STEER_MACROS
    steer_writes = [0] * STEER_MACROS
    steer_gates = [0] * STEER_MACROS
    for c in cycles:
        enable, write, gate = bits(c[14], 4), bits(c[15], 4), bits(c[16], 4)
        for r in range(STEER_MACROS):
            steer_gates[r] += gate[r]
            if enable[r] and write[r]:
                steer_writes[r] += 1
            elif enable[r]:
                steer_reads[r] += 1
        reading = [enable[r] and not write[r] for r in range(STEER_MACROS)]
        writing = [r for r in range(STEER_MACROS) if enable[r] and write[r]]
        if any(reading):
            if not all(reading):
                errors.append("cycle %d: a tone read enables only macros %s" % (c[0], reading))
            read_cycles.add(c[0])
        if writing:
            if len(writing) > 1 or any(reading):
                errors.append("cycle %d: writes to rows %s with reads %s" % (c[0], writing, reading))
            write_cycles[c[0]] = writing[0]

    missing_reads = sorted(expected_reads - read_cycles)
    extra_reads = sorted(read_cycles - expected_reads)
    lost_tone_reads = [c for c in extra_reads if in_reset_window(c, latency + 1)]
    extra_reads = [c for c in extra_reads if c not in lost_tone_reads]
    for cycle in missing_reads[:3]:
        errors.append("cycle %d: a tone read the port activity calls for did not access the macros" % cycle)
    for cycle in extra_reads[:3]:
        errors.append("cycle %d: the macros were read with no tone that calls for it" % cycle)
    if len(missing_reads) > 3 or len(extra_reads) > 3:
        errors.append("%d missing and %d extra tone reads in all" % (len(missing_reads), len(extra_reads)))

    # Tones lost in a core reset make writes stand aside in cycles that no output shows, so around a reset only the
    # writes of each row are counted. Such a tone can push the last waiting word past edge 4, where it is lost, so one
    # word fewer than expected is accepted for each reset.
    displaced_writes = 0
    write_mismatches = sorted(c for c in set(write_cycles) | set(expected_write_rows)
                              if write_cycles.get(c) != expected_write_rows.get(c)
                              and not in_reset_window(c, latency + 1))
    for first, release in resets[1:]:
        low, high = first + READY_RESET_EDGE - 2 - (latency + 1), release + READY_RESET_EDGE
        shortfall = 0
        for r in range(STEER_MACROS):
            seen = sum(1 for c, row in write_cycles.items() if low <= c <= high and row == r)
            expected = sum(1 for c, row in expected_write_rows.items() if low <= c <= high and row == r)
            if seen > expected:
                errors.append("core reset at edge %d: %d writes of row %d around it, expected %d"
                              % (first, seen, r, expected))
            shortfall += max(expected - seen, 0)
        if shortfall > 1:
            errors.append("core reset at edge %d: %d fewer writes around it than expected" % (first, shortfall))
        displaced_writes += shortfall
    for cycle in write_mismatches[:3]:
        errors.append("cycle %d: steering write of row %s, expected %s" % (cycle, write_cycles.get(cycle),
                                                                          expected_write_rows.get(cycle)))
    if len(write_mismatches) > 3:
        errors.append("%d steering write cycles differ in all" % len(write_mismatches))

    # MATRIX REGISTER
    # It loads in the cycle after each tone read. While the pipeline is in reset its gate is open, and those cycles
    # are not judged.
    matrix_cycles = set(c[0] for c in cycles if c[20])
    judged = set(c for c in matrix_cycles if not in_reset_window(c, 0))
    expected_matrix = set(c + 1 for c in expected_reads) | set(c + 1 for c in lost_tone_reads)
    expected_matrix = set(c for c in expected_matrix if not in_reset_window(c, 0))
    matrix_extra = sorted(judged - expected_matrix)
    matrix_missing = sorted(expected_matrix - judged)
    for cycle in matrix_extra[:8]:
        errors.append("cycle %d: the matrix register loads with no macro read in the cycle before" % cycle)
    for cycle in matrix_missing[:3]:
        errors.append("cycle %d: the matrix register does not load after a macro read" % cycle)
    if len(matrix_extra) > 3 or len(matrix_missing) > 3:
        errors.append("%d extra and %d missing matrix loads in all" % (len(matrix_extra), len(matrix_missing)))

    # STBC BUFFER
    # Every stored input tone of an STBC packet is written once and every output tone of one reads both symbols,
    # so each macro takes one write per stored tone and two reads per output tone.
    stbc_outputs = sum(1 for packet in packet_of_output if packet[1])
    stbc_reads_expected = 2 * stbc_outputs
    stbc_reads = [0, 0]
    stbc_writes = [0, 0]
    stbc_gates = [0, 0]
    stbc_read_cycles = []
    for c in cycles:
        enable, write, gate = bits(c[17], 2), bits(c[18], 2), bits(c[19], 2)
        if enable[0] != enable[1] or (enable[0] and write[0] != write[1]):
            errors.append("cycle %d: the two STBC macros are not accessed together" % c[0])
        for s in range(2):
            stbc_gates[s] += gate[s]
            if enable[s] and write[s]:
                stbc_writes[s] += 1
            elif enable[s]:
                stbc_reads[s] += 1
        if enable[0] and not write[0]:
            stbc_read_cycles.append(c[0])
    # reads of one tone come in two adjacent cycles
    index = 0
    unpaired = 0
    while index < len(stbc_read_cycles):
        if index + 1 < len(stbc_read_cycles) and stbc_read_cycles[index + 1] == stbc_read_cycles[index] + 1:
            index += 2
        else:
            unpaired += 1
            index += 1
    if unpaired:
        errors.append("%d STBC reads are not in adjacent pairs" % unpaired)
    reset_in_stbc = any(p[1] for p in input_packets) and bool(resets[1:])
    for s in range(2):
        if reset_in_stbc:
            continue
        if stbc_reads[s] != stbc_reads_expected:
            errors.append("STBC macro %d: %d reads, expected %d" % (s, stbc_reads[s], stbc_reads_expected))
        if stbc_writes[s] != stbc_writes_expected:
            errors.append("STBC macro %d: %d writes, expected %d" % (s, stbc_writes[s], stbc_writes_expected))

    # CLOCK GATES
    # The gate enable equals the chip enable in every cycle, and the macro clock pin rises once for each enable.
    for m in range(6):
        name = "steering row %d" % m if m < 4 else "STBC stream %d" % (m - 4)
        if gate_mismatches[m]:
            errors.append("%s: gate enable differs from the chip enable in %d cycles" % (name, gate_mismatches[m]))
        gate_count = steer_gates[m] if m < 4 else stbc_gates[m - 4]
        if clocks[m] != gate_count:
            errors.append("%s: %d clock pin edges for %d gate enables" % (name, clocks[m], gate_count))

    # SUMMARY
    print("RUN %s: tones %d, steering reads %d per macro (expected %d, %d of lost tones), writes %s (expected %d, "
          "%d at edge 4 of a core reset, %d lost behind a lost tone), STBC reads %s (expected %s) writes %s (expected %s), matrix loads %d, "
          "gate enables %s, resets %d"
          % (label, len(outputs), steer_reads[0], len(expected_reads), len(lost_tone_reads),
             "/".join(str(w) for w in steer_writes), len(writes), late_writes, displaced_writes,
             "/".join(str(r) for r in stbc_reads), "n/a" if reset_in_stbc else stbc_reads_expected,
             "/".join(str(w) for w in stbc_writes), "n/a" if reset_in_stbc else stbc_writes_expected,
             len(matrix_cycles), "/".join(str(g) for g in steer_gates + stbc_gates), len(resets) - 1))
    for error in errors[:12]:
        print("  %s: %s" % (label, error))

    # POWER FIGURES
    # Edge times assume the bench's 1 ns period, which the first output tone must confirm.
    start = re.search(r"^FIGURE traffic_start_ns ([0-9.]+)", log, re.M)
    end = re.search(r"^FIGURE traffic_end_ns ([0-9.]+)", log, re.M)
    if start and end:
        start_ns, end_ns = float(start.group(1)), float(end.group(1))
        if abs((outputs[0][0] - 0.5) - start_ns) > 1e-6:
            errors.append("the first output tone at cycle %d does not match traffic_start_ns %s"
                          % (outputs[0][0], start.group(1)))

        def edge_ns(cycle):
            return cycle + 0.5

        def window_counts(inside):
            steer = sum(sum(bits(c[14], 4)) for c in cycles if inside(edge_ns(c[0])))
            steer_read = sum(4 for c in cycles if inside(edge_ns(c[0])) and c[14] and not c[15])
            stbc = sum(sum(bits(c[17], 2)) for c in cycles if inside(edge_ns(c[0])))
            matrix = sum(1 for c in cycles if c[20] and inside(edge_ns(c[0])))
            tones = sum(1 for x, _, _ in outputs if inside(x - 0.5))
            return steer, steer_read, stbc, matrix, tones

        for name, inside in (("whole run", lambda t: True),
                             ("traffic window %.1f to %.1f ns" % (start_ns, end_ns),
                              lambda t: start_ns <= t <= end_ns)):
            steer, steer_read, stbc, matrix, tones = window_counts(inside)
            print("FIGURES %s %s: steering accesses %d (%d per macro, reads %d, writes %d), STBC %d, "
                  "matrix loads %d, tones %d" % (label, name, steer, steer // 4, steer_read, steer - steer_read,
                                                 stbc, matrix, tones))

    print("RESULT %s errors=%d" % (label, len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
