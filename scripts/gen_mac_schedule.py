#!/usr/bin/env python3
# MAC engine schedule generator

import argparse
import math
import pathlib
import random
import sys

STATES = 15
BANKS = 8
P_WORDS = 120
BANK_SLOTS = 15
SCRATCH_SLOTS = 32
WRITE_LATENCY = 8
LANE_SKEW = 3
ADDEND_SKEW = 5
LANE_RANGE = range(4, 9)
ONE = 33
COEFFICIENT_BITS = 6
PROPAGATE_TABLE = 0
RANK_TABLE = 1
TARGET_CYCLES = 190
ENGINE_OVERHEAD = 2
SEARCH_SEED = 20261225
SEARCH_ROUNDS = 400
WINDOW = 12
SHARE_BONUS = 2
CONFLICT_PENALTY = 3
UNBLOCK_BONUS = 20
CYCLE_LIMIT = 2000

# Source kinds of a product term
OLD_P = 0
SCRATCH = 1
NEW_P = 2
ROW = 3

# Destination kinds of an accumulation
DEST_P = 0
DEST_SCRATCH = 1


def word_index(i, j):
    low = min(i, j)
    high = max(i, j)
    return low * (31 - low) // 2 + (high - low)


def word_pair(index):
    for i in range(STATES):
        for j in range(i, STATES):
            if word_index(i, j) == index:
                return i, j
    raise ValueError(index)


def f_coefficient(row, column):
    # Coefficient index into np_f, ONE for the identity, None for zero
    if row < 3:
        if column < 3:
            return 3 * row + column
        if column == 9 + row:
            return 9 + row
        return None
    if row < 6:
        m = row - 3
        if column < 3:
            return 12 + 3 * m + column
        if column == row:
            return ONE
        if 12 <= column < 15:
            return 21 + 3 * m + (column - 12)
        return None
    if row < 9:
        m = row - 6
        if column == 3 + m:
            return 30 + m
        if column == row:
            return ONE
        return None
    if column == row:
        return ONE
    return None


def f_columns(row):
    return [c for c in range(STATES) if f_coefficient(row, c) is not None]


class Accumulation:
    def __init__(self, name, dest_kind, dest_index, addend, terms):
        self.name = name
        self.dest_kind = dest_kind
        self.dest_index = dest_index
        self.addend = addend
        self.terms = terms


def propagate_accumulations():
    # Stage 1 forms A = F P for rows 0..8, stage 2 forms A F' on the upper
    # triangle of rows and columns 0..8, stage 3 adds Q to the bias diagonal.
    needed = set()
    for j in range(9):
        for i in range(j + 1):
            for l in f_columns(j):
                needed.add((i, l))
    for i in range(9):
        for l in range(9, STATES):
            needed.add((i, l))
    scratch = {}
    first_columns = []
    bias_columns = []
    for j in range(STATES):
        for i in range(9):
            if (i, j) not in needed:
                continue
            terms = [(OLD_P, word_index(k, j), f_coefficient(i, k)) for k in f_columns(i)]
            if j >= 9:
                bias_columns.append(Accumulation(f"A{i},{j}", DEST_P, word_index(i, j), None, terms))
            else:
                scratch[(i, j)] = len(scratch)
                first_columns.append(Accumulation(f"A{i},{j}", DEST_SCRATCH, scratch[(i, j)], None, terms))
    position_columns = []
    other_columns = []
    for j in range(9):
        for i in range(j + 1):
            terms = []
            for l in f_columns(j):
                if l < 9:
                    terms.append((SCRATCH, scratch[(i, l)], f_coefficient(j, l)))
                else:
                    terms.append((NEW_P, word_index(i, l), f_coefficient(j, l)))
            addend = j if i == j else None
            accumulation = Accumulation(f"P{i},{j}", DEST_P, word_index(i, j), addend, terms)
            if j >= 6:
                position_columns.append(accumulation)
            else:
                other_columns.append(accumulation)
    bias_diagonal = []
    for j in range(9, STATES):
        terms = [(OLD_P, word_index(j, j), ONE)]
        bias_diagonal.append(Accumulation(f"P{j},{j}", DEST_P, word_index(j, j), j, terms))

    # Velocity columns of stage 2 need the accel bias columns, attitude columns
    # the gyro bias columns, position columns neither, so the short ones fill gaps
    accel_columns = [acc for acc in bias_columns if word_pair(acc.dest_index)[1] >= 12]
    gyro_columns = [acc for acc in bias_columns if word_pair(acc.dest_index)[1] < 12]
    velocity_columns = [acc for acc in other_columns if word_pair(acc.dest_index)[1] >= 3]
    attitude_columns = [acc for acc in other_columns if word_pair(acc.dest_index)[1] < 3]
    accumulations = (first_columns + accel_columns + gyro_columns + bias_diagonal + velocity_columns
                     + attitude_columns + position_columns)
    return accumulations, len(scratch)


def rank_accumulations():
    # P(a,b) - k(a) P(i,b) with row i copied to the row scratch beforehand
    accumulations = []
    for b in range(STATES):
        for a in range(b + 1):
            terms = [(OLD_P, word_index(a, b), ONE), (ROW, b, a)]
            accumulations.append(Accumulation(f"R{a},{b}", DEST_P, word_index(a, b), None, terms))
    return accumulations


class Placement:
    def __init__(self, p_bank, scratch_bank, row_bank):
        self.p_bank = list(p_bank)
        self.scratch_bank = list(scratch_bank)
        self.row_bank = list(row_bank)
        self.assign_slots()

    def assign_slots(self):
        self.p_slot = [0] * P_WORDS
        fill = [0] * BANKS
        for w in range(P_WORDS):
            self.p_slot[w] = fill[self.p_bank[w]]
            fill[self.p_bank[w]] += 1
        if max(fill) > BANK_SLOTS:
            raise ValueError("bank over its covariance slots")
        self.scratch_slot = [0] * len(self.scratch_bank)
        fill = [0] * BANKS
        for s, bank in enumerate(self.scratch_bank):
            self.scratch_slot[s] = fill[bank]
            fill[bank] += 1
        self.row_slot = [0] * STATES
        for b, bank in enumerate(self.row_bank):
            self.row_slot[b] = fill[bank]
            fill[bank] += 1
        if max(fill) > SCRATCH_SLOTS:
            raise ValueError("bank over its scratch slots")

    def copy(self):
        return Placement(self.p_bank, self.scratch_bank, self.row_bank)

    def location(self, kind, index):
        # (bank, scratch flag, slot) of a source or destination
        if kind in (OLD_P, NEW_P):
            return self.p_bank[index], 0, self.p_slot[index]
        if kind == SCRATCH:
            return self.scratch_bank[index], 1, self.scratch_slot[index]
        return self.row_bank[index], 1, self.row_slot[index]


def initial_placement(scratch_words):
    p_bank = [0] * P_WORDS
    for w in range(P_WORDS):
        i, j = word_pair(w)
        p_bank[w] = (i + 3 * j) % BANKS
    p_bank = balance(p_bank, BANK_SLOTS)
    scratch_bank = [(3 * s) % BANKS for s in range(scratch_words)]
    row_bank = [b % BANKS for b in range(STATES)]
    return Placement(p_bank, scratch_bank, row_bank)


def balance(banks, limit):
    # Move words out of full banks into the emptiest ones
    banks = list(banks)
    counts = [banks.count(b) for b in range(BANKS)]
    for w in range(len(banks)):
        if counts[banks[w]] > limit:
            target = counts.index(min(counts))
            counts[banks[w]] -= 1
            banks[w] = target
            counts[target] += 1
    return banks


class ScheduleError(Exception):
    pass


class Lane:
    def __init__(self):
        self.accumulation = None
        self.position = 0
        self.started = False
        self.waiting = []


def new_entry(lanes):
    return {"reads": {}, "writes": {}, "lanes": [None] * lanes, "addend": None}


def schedule(accumulations, placement, lanes):
    # Greedy cycle-by-cycle list scheduling with a fixed term order.
    # A result waits in its lane until a bank port is free, and is booked
    # before the lane's next result would overwrite it.
    old_reads = {}
    for acc in accumulations:
        for kind, index, _ in acc.terms:
            if kind == OLD_P:
                old_reads[index] = old_reads.get(index, 0) + 1
    written = {}
    booked = {}
    queue = list(range(len(accumulations)))
    lane_state = [Lane() for _ in range(lanes)]
    cycles = []
    done = 0
    cycle = 0

    def source_key(kind, index):
        if kind == SCRATCH:
            return (DEST_SCRATCH, index)
        if kind == NEW_P:
            return (DEST_P, index)
        return None

    def available(key, time):
        return key is None or (key in written and written[key] < time)

    def startable(acc):
        return all(available(source_key(kind, index), cycle + offset)
                   for offset, (kind, index, _) in enumerate(acc.terms))

    def war_clear(result):
        kind, index = result["key"]
        return kind != DEST_P or old_reads.get(index, 0) == 0

    def unbooked(lane):
        return [result for result in lane.waiting if result["booked"] is None]

    def start_score(lane, position, acc, blocking):
        score = -position
        for kind, index, _ in acc.terms:
            if kind == OLD_P and index in blocking:
                score += UNBLOCK_BONUS
        for offset, (kind, index, _) in enumerate(acc.terms):
            bank = placement.location(kind, index)[0]
            if (cycle + offset, bank) in booked:
                score -= CONFLICT_PENALTY
            for other in lane_state:
                if other.accumulation is None or other is lane:
                    continue
                other_acc = accumulations[other.accumulation]
                step = other.position + offset
                if step >= len(other_acc.terms):
                    continue
                other_kind, other_index, _ = other_acc.terms[step]
                if (other_kind, other_index) == (kind, index):
                    score += SHARE_BONUS
                elif placement.location(other_kind, other_index)[0] == bank:
                    score -= CONFLICT_PENALTY
        if acc.addend is not None:
            for other in lane_state:
                if other is not lane and other.accumulation is not None and not other.started:
                    if accumulations[other.accumulation].addend is not None:
                        score -= CONFLICT_PENALTY
        return score

    while done < len(accumulations) or any(lane.waiting for lane in lane_state):
        if cycle > CYCLE_LIMIT:
            raise ScheduleError("no progress")
        entry = new_entry(lanes)
        writes = {}

        # Start accumulations in idle lanes, preferring ones that let a waiting
        # result out, then ones that share or avoid banks
        blocking = set()
        for lane in lane_state:
            for result in lane.waiting:
                if not war_clear(result):
                    blocking.add(result["key"][1])
            if lane.accumulation is not None:
                acc = accumulations[lane.accumulation]
                if acc.dest_kind == DEST_P and old_reads.get(acc.dest_index, 0) > 0:
                    blocking.add(acc.dest_index)
        for lane in lane_state:
            if lane.accumulation is not None:
                continue
            best = None
            considered = 0
            for position, number in enumerate(queue):
                acc = accumulations[number]
                if not startable(acc):
                    continue
                score = start_score(lane, considered, acc, blocking)
                if best is None or score > best[0]:
                    best = (score, position, number)
                considered += 1
                if considered == WINDOW:
                    break
            if best is not None:
                lane.accumulation = best[2]
                lane.position = 0
                lane.started = False
                queue.pop(best[1])

        # Booked writes of this cycle
        for (time, bank), result in booked.items():
            if time == cycle:
                writes[bank] = result

        # Collect operand requests
        requests = {}
        addend_taken = False
        for number, lane in enumerate(lane_state):
            if lane.accumulation is None:
                continue
            acc = accumulations[lane.accumulation]
            kind, index, _ = acc.terms[lane.position]
            if not available(source_key(kind, index), cycle):
                continue
            last = lane.position == len(acc.terms) - 1
            if last and not all(war_clear(result) for result in unbooked(lane)):
                continue
            if not lane.started and acc.addend is not None:
                if addend_taken:
                    continue
                addend_taken = True
            bank = placement.location(kind, index)[0]
            if bank in writes:
                continue
            requests.setdefault((kind, index), []).append(number)

        # Grant one word per bank, the one that most lanes want
        by_bank = {}
        for key, waiting in requests.items():
            bank = placement.location(*key)[0]
            best = by_bank.get(bank)
            if best is None or (len(waiting), -min(waiting)) > (len(requests[best]), -min(requests[best])):
                by_bank[bank] = key

        # Issue the granted terms; a last term first books its lane's waiting result
        finished = []
        for key in by_bank.values():
            kind, index = key
            bank, scratch_flag, slot = placement.location(kind, index)
            served = []
            for number in requests[key]:
                lane = lane_state[number]
                acc = accumulations[lane.accumulation]
                last = lane.position == len(acc.terms) - 1
                if last and unbooked(lane):
                    result = unbooked(lane)[0]
                    target = result["location"][0]
                    earliest = max(result["ready"], cycle + 1)
                    times = [t for t in range(cycle + WRITE_LATENCY - 1, earliest - 1, -1) if (t, target) not in booked]
                    if not times:
                        continue
                    booked[(times[0], target)] = result
                    result["booked"] = times[0]
                served.append(number)
            if not served:
                continue
            entry["reads"][bank] = (scratch_flag, slot)
            for number in served:
                lane = lane_state[number]
                acc = accumulations[lane.accumulation]
                coefficient = acc.terms[lane.position][2]
                first = not lane.started
                addend = first and acc.addend is not None
                last = lane.position == len(acc.terms) - 1
                entry["lanes"][number] = {"bank": bank, "coefficient": coefficient, "first": first,
                                          "addend": addend, "last": last}
                if addend:
                    entry["addend"] = acc.addend
                if kind == OLD_P:
                    old_reads[index] -= 1
                lane.started = True
                lane.position += 1
                if last:
                    finished.append(number)

        # Write waiting results through the ports that are still free
        for number, lane in enumerate(lane_state):
            for result in lane.waiting:
                if result["ready"] > cycle or not war_clear(result):
                    continue
                bank = result["location"][0]
                if bank in entry["reads"] or bank in writes:
                    continue
                if result["booked"] is not None:
                    del booked[(result["booked"], bank)]
                writes[bank] = result
                break
        for bank, result in writes.items():
            lane = lane_state[result["lane"]]
            if lane.waiting[0] is not result:
                raise ScheduleError("results leave a lane out of order")
            lane.waiting.pop(0)
            written[result["key"]] = cycle
            entry["writes"][bank] = {"lane": result["lane"], "scratch": result["location"][1],
                                     "slot": result["location"][2]}

        # Results of this cycle wait in their lanes
        for number in finished:
            lane = lane_state[number]
            acc = accumulations[lane.accumulation]
            kind = OLD_P if acc.dest_kind == DEST_P else SCRATCH
            lane.waiting.append({"key": (acc.dest_kind, acc.dest_index), "ready": cycle + WRITE_LATENCY,
                                 "booked": None, "lane": number,
                                 "location": placement.location(kind, acc.dest_index)})
            lane.accumulation = None
            done += 1

        cycles.append(entry)
        cycle += 1
    return cycles


def verify(accumulations, placement, lanes, cycles):
    # Replay the table on banks that hold symbolic values
    banks = [dict() for _ in range(BANKS)]
    for w in range(P_WORDS):
        banks[placement.p_bank[w]][(0, placement.p_slot[w])] = ("old", w)
    for b in range(STATES):
        banks[placement.row_bank[b]][(1, placement.row_slot[b])] = ("row", b)
    current = [None] * lanes
    results = [[] for _ in range(lanes)]
    for time, entry in enumerate(cycles):
        if entry["addend"] is not None and sum(1 for op in entry["lanes"] if op and op["addend"]) != 1:
            raise ScheduleError(f"addend index without exactly one user in cycle {time}")
        register = {}
        for bank, (scratch_flag, slot) in entry["reads"].items():
            if bank in entry["writes"]:
                raise ScheduleError(f"bank {bank} read and written in cycle {time}")
            register[bank] = banks[bank].get((scratch_flag, slot))
        for number in range(lanes):
            op = entry["lanes"][number]
            if op is None:
                continue
            if op["bank"] not in register:
                raise ScheduleError(f"lane {number} takes a bank that is not read in cycle {time}")
            if op["first"]:
                if current[number] is not None:
                    raise ScheduleError(f"lane {number} restarts an open accumulation in cycle {time}")
                current[number] = [entry["addend"] if op["addend"] else None]
            elif current[number] is None:
                raise ScheduleError(f"lane {number} continues without a first term in cycle {time}")
            current[number].append((register[op["bank"]], op["coefficient"]))
            if op["last"]:
                results[number].append((time, ("sum", tuple(current[number]))))
                current[number] = None
        for bank, write in entry["writes"].items():
            ready = [value for finish, value in results[write["lane"]] if finish <= time - WRITE_LATENCY]
            if not ready:
                raise ScheduleError(f"write of lane {write['lane']} before its result in cycle {time}")
            banks[bank][(write["scratch"], write["slot"])] = ready[-1]
    if any(value is not None for value in current):
        raise ScheduleError("a lane ends inside an accumulation")

    # Compare every word with the accumulation list evaluated in order
    values = {}
    for w in range(P_WORDS):
        values[(OLD_P, w)] = ("old", w)
        values[(NEW_P, w)] = ("old", w)
    for b in range(STATES):
        values[(ROW, b)] = ("row", b)
    for acc in accumulations:
        terms = [acc.addend]
        for kind, index, coefficient in acc.terms:
            terms.append((values[(kind, index)], coefficient))
        value = ("sum", tuple(terms))
        if acc.dest_kind == DEST_P:
            values[(NEW_P, acc.dest_index)] = value
        else:
            values[(SCRATCH, acc.dest_index)] = value
    for w in range(P_WORDS):
        if banks[placement.p_bank[w]].get((0, placement.p_slot[w])) != values[(NEW_P, w)]:
            raise ScheduleError(f"covariance word {w} differs from the accumulation list")
    for acc in accumulations:
        if acc.dest_kind == DEST_SCRATCH:
            bank, scratch_flag, slot = placement.location(SCRATCH, acc.dest_index)
            if banks[bank].get((scratch_flag, slot)) != values[(SCRATCH, acc.dest_index)]:
                raise ScheduleError(f"{acc.name} differs from the accumulation list")
    return True


def bounds(accumulations, lanes):
    products = sum(len(acc.terms) for acc in accumulations)
    sources = set()
    for acc in accumulations:
        for kind, index, _ in acc.terms:
            sources.add((kind, index))
    accesses = len(sources) + len(accumulations)
    lane_bound = math.ceil(products / lanes) + WRITE_LATENCY
    port_bound = math.ceil(accesses / BANKS)
    return products, accesses, lane_bound, port_bound


def search(accumulations, rank, placement, lanes, rounds, generator):
    # Hill climbing over word swaps between banks, fixed seed
    def cost(candidate):
        try:
            first = len(schedule(accumulations, candidate, lanes))
            second = len(schedule(rank, candidate, lanes))
        except (ScheduleError, ValueError):
            return None
        return (first, second)

    best = placement
    best_cost = cost(best)
    if best_cost is None:
        raise ScheduleError("initial placement fails")
    for _ in range(rounds):
        candidate = best.copy()
        choice = generator.random()
        if choice < 0.6:
            a = generator.randrange(P_WORDS)
            b = generator.randrange(P_WORDS)
            candidate.p_bank[a], candidate.p_bank[b] = candidate.p_bank[b], candidate.p_bank[a]
        elif choice < 0.9:
            a = generator.randrange(len(candidate.scratch_bank))
            candidate.scratch_bank[a] = generator.randrange(BANKS)
        else:
            a = generator.randrange(STATES)
            candidate.row_bank[a] = generator.randrange(BANKS)
        try:
            candidate.assign_slots()
        except ValueError:
            continue
        candidate_cost = cost(candidate)
        if candidate_cost is not None and candidate_cost <= best_cost:
            best = candidate
            best_cost = candidate_cost
    return best, best_cost


def pack_entry(cycles, number, lanes):
    # Entry e holds the bank fields of cycle e, the lane fields of cycle
    # e - LANE_SKEW and the addend of cycle e - ADDEND_SKEW, which is when the
    # engine's pipeline needs each of them.
    value = 0
    bit = 0

    def put(field, width):
        nonlocal value, bit
        value |= (field & ((1 << width) - 1)) << bit
        bit += width

    entry = cycles[number]
    put(1 if number == len(cycles) - 1 else 0, 1)
    for bank in range(BANKS):
        if bank in entry["reads"]:
            scratch_flag, slot = entry["reads"][bank]
            put(1, 1)
            put(0, 1)
            put(scratch_flag, 1)
            put(slot, 5)
            put(0, 3)
        elif bank in entry["writes"]:
            write = entry["writes"][bank]
            put(1, 1)
            put(1, 1)
            put(write["scratch"], 1)
            put(write["slot"], 5)
            put(write["lane"], 3)
        else:
            put(0, 11)
    lane_ops = cycles[number - LANE_SKEW]["lanes"] if number >= LANE_SKEW else [None] * lanes
    for op in lane_ops:
        if op is None:
            put(0, 13)
        else:
            put(1, 1)
            put(op["bank"], 3)
            put(op["coefficient"], COEFFICIENT_BITS)
            put(1 if op["first"] else 0, 1)
            put(1 if op["addend"] else 0, 1)
            put(1 if op["last"] else 0, 1)
    addend = cycles[number - ADDEND_SKEW]["addend"] if number >= ADDEND_SKEW else None
    put(addend if addend is not None else 0, 4)
    return value, bit


def check_skew(cycles):
    for entry in cycles[len(cycles) - LANE_SKEW:]:
        if any(op is not None for op in entry["lanes"]):
            raise ScheduleError("lane fields past the end of the table")
    for entry in cycles[len(cycles) - ADDEND_SKEW:]:
        if entry["addend"] is not None:
            raise ScheduleError("addend past the end of the table")


def entry_bits(lanes):
    return 1 + BANKS * 11 + lanes * 13 + 4


def emit_rom(results):
    lines = []
    lines.append("// MAC schedule ROM, generated by scripts/gen_mac_schedule.py")
    lines.append("")
    lines.append("module mac_schedule_rom #(")
    lines.append("  parameter int LANES = 6")
    lines.append(") (")
    lines.append("  input  logic                  table_select,")
    lines.append("  input  logic [7:0]            step,")
    lines.append("  output logic                  entry_end,")
    lines.append("  output logic [7:0]            bank_enable,")
    lines.append("  output logic [7:0]            bank_write,")
    lines.append("  output logic [7:0]            bank_scratch,")
    lines.append("  output logic [7:0][4:0]       bank_slot,")
    lines.append("  output logic [7:0][2:0]       bank_lane,")
    lines.append("  output logic [LANES-1:0]      lane_valid,")
    lines.append("  output logic [LANES-1:0][2:0] lane_bank,")
    lines.append("  output logic [LANES-1:0][5:0] lane_coefficient,")
    lines.append("  output logic [LANES-1:0]      lane_first,")
    lines.append("  output logic [LANES-1:0]      lane_addend,")
    lines.append("  output logic [LANES-1:0]      lane_last,")
    lines.append("  output logic [3:0]            addend_index,")
    lines.append("  input  logic [6:0]            word,")
    lines.append("  output logic [2:0]            word_bank,")
    lines.append("  output logic [3:0]            word_slot,")
    lines.append("  input  logic [3:0]            row_word,")
    lines.append("  output logic [2:0]            row_bank,")
    lines.append("  output logic [4:0]            row_slot")
    lines.append(");")
    lines.append("")
    lines.append("  localparam int ENTRY_BITS = 1 + 8 * 11 + LANES * 13 + 4;")
    lines.append("")
    lines.append("  logic [ENTRY_BITS-1:0] entry;")
    lines.append("")
    for position, lanes in enumerate(LANE_RANGE):
        result = results[lanes]
        bits = entry_bits(lanes)
        digits = (bits + 3) // 4
        keyword = "if" if position == 0 else "end else if"
        lines.append(f"  {keyword} (LANES == {lanes}) begin : g_lanes_{lanes}")
        lines.append("")
        lines.append(f"    // Schedule tables, {len(result['propagate'])} and {len(result['rank'])} entries")
        lines.append("    always_comb begin")
        lines.append("      case ({table_select, step})")
        for table, name in ((PROPAGATE_TABLE, "propagate"), (RANK_TABLE, "rank")):
            for number in range(len(result[name])):
                value, width = pack_entry(result[name], number, lanes)
                assert width == bits
                address = (table << 8) | number
                lines.append(f"        9'h{address:03x}: entry = {bits}'h{value:0{digits}x};")
        lines.append("        default: entry = '0;")
        lines.append("      endcase")
        lines.append("    end")
        lines.append("")
        placement = result["placement"]
        lines.append("    // Covariance word placement")
        lines.append("    always_comb begin")
        lines.append("      case (word)")
        for w in range(P_WORDS):
            lines.append(f"        7'd{w}: {{word_bank, word_slot}} = 7'h{(placement.p_bank[w] << 4) | placement.p_slot[w]:02x};")
        lines.append("        default: {word_bank, word_slot} = '0;")
        lines.append("      endcase")
        lines.append("    end")
        lines.append("")
        lines.append("    // Row scratch placement")
        lines.append("    always_comb begin")
        lines.append("      case (row_word)")
        for b in range(STATES):
            lines.append(f"        4'd{b}: {{row_bank, row_slot}} = 8'h{(placement.row_bank[b] << 5) | placement.row_slot[b]:02x};")
        lines.append("        default: {row_bank, row_slot} = '0;")
        lines.append("      endcase")
        lines.append("    end")
        lines.append("")
    lines.append("  end")
    lines.append("")
    lines.append("  // Entry fields")
    lines.append("  assign entry_end = entry[0];")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    for (int b = 0; b < 8; b++) begin")
    lines.append("      bank_enable[b] = entry[1 + 11 * b];")
    lines.append("      bank_write[b] = entry[2 + 11 * b];")
    lines.append("      bank_scratch[b] = entry[3 + 11 * b];")
    lines.append("      bank_slot[b] = entry[4 + 11 * b +: 5];")
    lines.append("      bank_lane[b] = entry[9 + 11 * b +: 3];")
    lines.append("    end")
    lines.append("    for (int l = 0; l < LANES; l++) begin")
    lines.append("      lane_valid[l] = entry[89 + 13 * l];")
    lines.append("      lane_bank[l] = entry[90 + 13 * l +: 3];")
    lines.append("      lane_coefficient[l] = entry[93 + 13 * l +: 6];")
    lines.append("      lane_first[l] = entry[99 + 13 * l];")
    lines.append("      lane_addend[l] = entry[100 + 13 * l];")
    lines.append("      lane_last[l] = entry[101 + 13 * l];")
    lines.append("    end")
    lines.append("    addend_index = entry[89 + 13 * LANES +: 4];")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def emit_model(propagate, scratch_words, rank, results):
    lines = []
    lines.append("// Covariance schedule for the reference model, generated by scripts/gen_mac_schedule.py")
    lines.append("package cov_schedule_pkg;")
    lines.append("")
    lines.append("  // source kinds: old P word, scratch word, new P word, row scratch word")
    lines.append(f"  localparam int SOURCE_OLD = {OLD_P};")
    lines.append(f"  localparam int SOURCE_SCRATCH = {SCRATCH};")
    lines.append(f"  localparam int SOURCE_NEW = {NEW_P};")
    lines.append(f"  localparam int SOURCE_ROW = {ROW};")
    lines.append("")
    lines.append("  // destination kinds")
    lines.append(f"  localparam int DEST_P = {DEST_P};")
    lines.append(f"  localparam int DEST_SCRATCH = {DEST_SCRATCH};")
    lines.append("")
    lines.append(f"  localparam int COEFFICIENT_ONE = {ONE};")
    lines.append(f"  localparam int SCRATCH_WORDS = {scratch_words};")
    lines.append("")
    for name, accumulations in (("PROPAGATE", propagate), ("RANK", rank)):
        terms = [t for acc in accumulations for t in acc.terms]
        starts = []
        position = 0
        for acc in accumulations:
            starts.append(position)
            position += len(acc.terms)
        lines.append(f"  // {name.lower()} accumulations in dependency order, terms in accumulation order")
        lines.append(f"  localparam int {name}_COUNT = {len(accumulations)};")
        lines.append(f"  localparam int {name}_TERMS = {len(terms)};")
        lines.append(emit_array(f"{name}_DEST_KIND", [acc.dest_kind for acc in accumulations]))
        lines.append(emit_array(f"{name}_DEST_INDEX", [acc.dest_index for acc in accumulations]))
        lines.append(emit_array(f"{name}_ADDEND", [-1 if acc.addend is None else acc.addend for acc in accumulations]))
        lines.append(emit_array(f"{name}_FIRST_TERM", starts))
        lines.append(emit_array(f"{name}_TERM_COUNT", [len(acc.terms) for acc in accumulations]))
        lines.append(emit_array(f"{name}_SOURCE_KIND", [t[0] for t in terms]))
        lines.append(emit_array(f"{name}_SOURCE_INDEX", [t[1] for t in terms]))
        lines.append(emit_array(f"{name}_COEFFICIENT", [t[2] for t in terms]))
        lines.append("")
    lines.append(f"  // cycles from the first bank access to the last write, by LANES 4 to 8; the engine adds")
    lines.append(f"  // {ENGINE_OVERHEAD} from mc_start to mc_done")
    lines.append(f"  localparam int ENGINE_OVERHEAD = {ENGINE_OVERHEAD};")
    lines.append(emit_array("PROPAGATE_STEPS", [len(results[l]["propagate"]) for l in LANE_RANGE]))
    lines.append(emit_array("RANK_STEPS", [len(results[l]["rank"]) for l in LANE_RANGE]))
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def emit_array(name, values):
    rows = []
    for start in range(0, len(values), 16):
        rows.append(", ".join(str(v) for v in values[start:start + 16]))
    body = ",\n    ".join(rows)
    return f"  localparam int {name} [{len(values)}] = '{{\n    {body}\n  }};"


def main():
    parser = argparse.ArgumentParser(description="Generate the MAC engine schedule ROM and its model package.")
    parser.add_argument("--root", default=str(pathlib.Path(__file__).resolve().parent.parent))
    parser.add_argument("--rounds", type=int, default=SEARCH_ROUNDS)
    parser.add_argument("--check", action="store_true", help="compare with the committed files, write nothing")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.root)

    propagate, scratch_words = propagate_accumulations()
    rank = rank_accumulations()
    print(f"gen_mac_schedule: {len(propagate)} propagate accumulations, "
          f"{sum(len(a.terms) for a in propagate)} products, {scratch_words} scratch words")
    print(f"gen_mac_schedule: {len(rank)} rank-one accumulations, {sum(len(a.terms) for a in rank)} products")

    results = {}
    for lanes in LANE_RANGE:
        generator = random.Random(SEARCH_SEED + lanes)
        placement = initial_placement(scratch_words)
        placement, cost = search(propagate, rank, placement, lanes, arguments.rounds, generator)
        result = {"placement": placement}
        for name, accumulations in (("propagate", propagate), ("rank", rank)):
            cycles = schedule(accumulations, placement, lanes)
            verify(accumulations, placement, lanes, cycles)
            check_skew(cycles)
            result[name] = cycles
        results[lanes] = result
        print(f"gen_mac_schedule: LANES {lanes} scheduled and replayed, "
              f"{len(result['propagate'])} + {len(result['rank'])} entries")

    print("")
    print("Propagation (P = F P F' + Q): table cycles from the first bank access to the last write,")
    print(f"engine cycles from mc_start to mc_done (table + {ENGINE_OVERHEAD})")
    print(f"{'LANES':>5} {'table':>6} {'engine':>7} {'lane bound':>11} {'port bound':>11} {'rate set by':>12} "
          f"{'lane-cycles':>12}")
    failures = 0
    for lanes in LANE_RANGE:
        products, accesses, lane_bound, port_bound = bounds(propagate, lanes)
        cycles = len(results[lanes]["propagate"])
        engine = cycles + ENGINE_OVERHEAD
        binding = "lanes" if lane_bound >= port_bound else "bank ports"
        print(f"{lanes:>5} {cycles:>6} {engine:>7} {lane_bound:>11} {port_bound:>11} {binding:>12} "
              f"{engine * lanes:>12}")
    print(f"({products} products, at least {accesses} bank accesses; bounds are on the table)")
    print("")
    print("Rank-one update (one scalar measurement)")
    print(f"{'LANES':>5} {'cycles':>7} {'lane bound':>11} {'port bound':>11} {'rate set by':>12}")
    for lanes in LANE_RANGE:
        products, accesses, lane_bound, port_bound = bounds(rank, lanes)
        cycles = len(results[lanes]["rank"])
        binding = "lanes" if lane_bound >= port_bound else "bank ports"
        print(f"{lanes:>5} {cycles:>7} {lane_bound:>11} {port_bound:>11} {binding:>12}")
    if len(results[6]["propagate"]) + ENGINE_OVERHEAD > TARGET_CYCLES:
        print(f"gen_mac_schedule: FAIL six lanes take more than {TARGET_CYCLES} cycles")
        failures += 1

    rom_text = emit_rom(results)
    model_text = emit_model(propagate, scratch_words, rank, results)
    outputs = {root / "rtl" / "mac_schedule_rom.sv": rom_text, root / "model" / "cov_schedule_pkg.sv": model_text}
    for path, text in outputs.items():
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                print(f"gen_mac_schedule: FAIL {path.relative_to(root)} differs from the generator's output")
                failures += 1
            else:
                print(f"gen_mac_schedule: {path.relative_to(root)} matches")
        else:
            path.write_text(text)
            print(f"gen_mac_schedule: wrote {path.relative_to(root)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
