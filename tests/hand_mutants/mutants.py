#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

DRAIN = "drain_unit.v"
FILTER = "vertex_filter.v"
ENQUEUE = "enqueue_unit.v"
EGRESS = "egress_port.v"
CHUNKS = "chunk_manager.v"
TOP = "delta_scheduler.v"
PARTIAL = "partial_chunk_array.v"

# mutants below this number keep their numbers from the earlier campaign
FIRST_NEW = 91

# mutants from this number on were added after the release 1.2 campaign
FIRST_ADDED = 100

MUTANTS = []
RETIRED = []


def mutant(number, file, context, expression, replacement, description):
    MUTANTS.append((number, file, context, expression, replacement, description))


def retired(number, file, description, reason):
    RETIRED.append((number, file, description, reason))


# drain commit
COMMIT = ("wire commit = !committed && !committing && since_move == 2'd0 && read_out && proposal_same && !held_low\n"
          "                && !held_low_before && offer_parity == base_parity && (port_work & ~ready_before) == 4'd0\n"
          "                && !above_held;")
mutant(1, DRAIN, COMMIT, "!held_low_before", "1'b1", "commit without held_low_before")
mutant(2, DRAIN, COMMIT, "!held_low", "1'b1", "commit without held_low")
mutant(3, DRAIN, COMMIT, "offer_parity == base_parity", "1'b1", "commit without offer parity")
mutant(4, DRAIN, COMMIT, "(port_work & ~ready_before) == 4'd0", "1'b1", "commit without ready rule")
mutant(5, DRAIN, COMMIT, "proposal_same", "proposal_found", "commit without proposal_same")
mutant(6, DRAIN, COMMIT, "since_move == 2'd0", "1'b1", "commit without since_move")
retired(7, DRAIN, "commit without list_empty",
        "list_empty is gone and the commit waits for read_out instead, which mutant 83 removes")
mutant(8, DRAIN, COMMIT, "!committing", "1'b1", "commit without committing")

# drain turn and move
TURN = "assign turn = committed && !walk_turned && read_out && !held_base_before;"
mutant(9, DRAIN, TURN, "!held_base_before", "1'b1", "turn without held_base_before")
mutant(10, DRAIN, TURN, "read_out", "1'b1", "turn without read_out")
mutant(11, DRAIN, "wire move = walk_turned && base_checked;", "base_checked", "1'b1", "move without base_checked")
CHECKED = "wire base_checked = !old_a && !old_b && queue_old == 8'd0 && old_checks == 3'd0 && replace_busy == 8'd0;"
mutant(12, DRAIN, CHECKED, "old_checks == 3'd0", "1'b1", "base_checked without old_checks")
mutant(13, DRAIN, CHECKED, "queue_old == 8'd0", "1'b1", "base_checked without queue_old")
mutant(14, DRAIN, CHECKED, "!old_a", "1'b1", "base_checked without old_a")
mutant(15, DRAIN, CHECKED, "replace_busy == 8'd0", "1'b1", "base_checked without replace_busy")
mutant(16, DRAIN, "wire old_taken = |(taken & ~(check_parity ^ {8{base_parity}}));",
       "~(check_parity ^ {8{base_parity}})", "(check_parity ^ {8{base_parity}})", "old_taken parity inverted")
mutant(17, DRAIN, "&& !(walk_turned && (old_a || old_b));",
       "!(walk_turned && (old_a || old_b))", "1'b1", "read_request without old-entry rule")

# drain check queues and ports
mutant(18, DRAIN,
       "ready_head[2*port] = queue_head_valid[2*port]\n"
       "                           && !(check_parity[2*port] == place_parity && (queue_old[2*port] || queue_old[2*port+1]));",
       "(check_parity[2*port] == place_parity && (queue_old[2*port] || queue_old[2*port+1]))", "1'b0",
       "even check of the next base not held")
mutant(19, DRAIN,
       "ready_head[2*port+1] = queue_head_valid[2*port+1]\n"
       "                             && !(check_parity[2*port+1] == place_parity && (queue_old[2*port] || queue_old[2*port+1]));",
       "(check_parity[2*port+1] == place_parity && (queue_old[2*port] || queue_old[2*port+1]))", "1'b0",
       "odd check of the next base not held")
mutant(20, DRAIN, "if (offer_parity != base_parity && egress_parity_held == 4'd0) begin",
       "egress_parity_held == 4'd0", "1'b1", "offer parity turns without held ports")
mutant(21, DRAIN, "wire       walk_parity = walk_turned ? place_parity : base_parity;",
       "walk_turned", "!walk_turned", "walk parity inverted")
mutant(22, DRAIN, "wire landed_in_base = !walk_turned", "!walk_turned", "1'b1", "landed_in_base without walk_turned")
retired(23, DRAIN, "port_work without read_out",
        "port_work no longer has a read_out term, since the commit now waits for read_out itself")
mutant(24, DRAIN, "assign port_work[w] = egress_parity_held[w] | has_entry[2*w]",
       "egress_parity_held[w]", "1'b0", "port_work without parity held")
mutant(25, DRAIN, "ready_before <= egress_ready;", "egress_ready", "4'hF", "ready_before stuck high")

# drain window and report
mutant(26, DRAIN, "place_top <= window_top + {26'd0, proposal_step};",
       "window_top + {26'd0, proposal_step}", "window_top", "place_top without step")
mutant(27, DRAIN, "place_top_slot <= proposal_slot == 6'd0 ? LAST_SLOT : proposal_slot - 6'd1;",
       "proposal_slot == 6'd0 ? LAST_SLOT : proposal_slot - 6'd1", "top_slot", "place_top_slot from top_slot")
mutant(28, DRAIN, "decide_report <= finished && !committed && !select_found", "!committed", "1'b1",
       "decide_report while committed")
mutant(29, DRAIN, "report_pending <= !reported;", "!reported", "1'b1", "report_pending stuck")
mutant(30, DRAIN, "old[j] = valid[j] && word[j][10] != place_parity;",
       "word[j][10] != place_parity", "word[j][10] == place_parity", "queue_old parity inverted")
mutant(31, DRAIN, "assign proposal_valid = proposal_found && !committed;",
       "proposal_found && !committed", "proposal_found", "proposal valid while committed")
mutant(32, DRAIN, "since_move <= {since_move[0], move};", "since_move[0]", "1'b0", "since_move one cycle")
mutant(33, DRAIN, "wire old_a = pending_a != 6'd0 && parity_a != place_parity;",
       "parity_a != place_parity", "parity_a == place_parity", "old_a parity inverted")
mutant(34, DRAIN, "place_parity <= ~base_parity;", "~base_parity", "base_parity", "place parity not toggled")
mutant(35, DRAIN, "proposal_same <= select_found && proposal_found && select_slot == proposal_slot;",
       "select_slot == proposal_slot", "1'b1", "proposal_same without slot")
mutant(36, DRAIN,
       "wire finished = read_out && walk_empty && (&egress_empty) && replace_busy == 8'd0 && offer_parity == base_parity;",
       "offer_parity == base_parity", "1'b1", "finished without offer parity")
mutant(37, DRAIN, "          bucket_empty_valid <= 1'b1;\n          bucket_empty_index <= report_index;",
       "report_index", "base_bucket", "moved report index from base")
mutant(38, DRAIN, "report_index <= base_bucket;", "base_bucket", "place_bucket", "report index from next base")
mutant(39, DRAIN, "if (landed_in_base)\n        reported <= 1'b0;", "landed_in_base", "1'b0",
       "reported not cleared on a refill")

# filter relation and merge
RELATION = "wire [1:0] relation = above ? 2'd2 : below ? 2'd0 : 2'd1;"
mutant(40, FILTER, RELATION, "2'd2", "2'd1", "relation above as in")
mutant(41, FILTER, RELATION, "2'd0", "2'd1", "relation below as in")
mutant(42, FILTER, "wire [1:0]  written_relation = raised ? 2'd0 : write_relation;",
       "raised ? 2'd0 : write_relation", "write_relation", "raised keeps relation")
mutant(43, FILTER, "wire        raised           = committing & write_raise;",
       "committing & write_raise", "1'b0", "no raise")
mutant(44, FILTER, "write_raise   <= compare_bucket < proposal_bucket;",
       "compare_bucket < proposal_bucket", "compare_bucket <= proposal_bucket", "raise at the proposal too")
mutant(45, FILTER, "wire       check_matching = check_pending & (check_found == check_stage_relation);",
       "(check_found == check_stage_relation)", "1'b1", "check ignores relation")
mutant(46, FILTER, "wire [1:0] check_found    = check_beyond ? 2'd2 : check_below ? 2'd0 : 2'd1;",
       "2'd0", "2'd1", "check below found as in")
mutant(47, FILTER, "wire        check_at_place = check_stage_parity == place_parity;",
       "check_stage_parity == place_parity", "check_stage_parity != place_parity", "check parity inverted")
mutant(48, FILTER, "wire        own_top   = compare_replace & (compare_parity == place_parity);",
       "(compare_parity == place_parity)", "(compare_parity != place_parity)", "own_top inverted")
mutant(49, FILTER, "wire [30:0] request_bucket = compare_parity == place_parity ? place_bucket : base_bucket;",
       "compare_parity == place_parity ? place_bucket : base_bucket", "base_bucket", "request bucket always base")
retired(50, FILTER, "merge without stored_within",
        "the stored and forwarded records pass one select ahead of one test, which mutant 91 removes")
retired(51, FILTER, "merge without forwarded_within",
        "the stored and forwarded records pass one select ahead of one test, which mutant 91 removes")

# filter walked buckets and held flags
WALKED = ("wire walked = above ? (own_top ? place_top_walked : window_top_walked) : below"
          " | (compare_bucket == base_bucket) | (compare_bucket == place_bucket);")
mutant(52, FILTER, WALKED, "(compare_bucket == place_bucket)", "1'b0", "walked without next base")
mutant(53, FILTER, WALKED, "(compare_bucket == base_bucket)", "1'b0", "walked without base")
retired(54, FILTER, "walked above never",
        "the tops' floor tests are made once at the top level, and mutant 93 removes them")
mutant(55, FILTER, WALKED, "below", "1'b0", "walked without below")
mutant(56, FILTER, "assign survivor_held_low  = (push & below_proposal(written_slot)) |",
       "(push & below_proposal(written_slot))", "1'b0", "held_low without push")
mutant(57, FILTER, "below_proposal = proposal_valid && slot_in > base_slot && slot_in < proposal_slot;",
       "slot_in < proposal_slot", "slot_in <= proposal_slot", "filter below_proposal includes proposal")
mutant(58, FILTER, "below_proposal = proposal_valid && (slot_in > base_slot || slot_in < proposal_slot);",
       "(slot_in > base_slot || slot_in < proposal_slot)", "(slot_in > base_slot)",
       "filter below_proposal across the wrap")
mutant(59, FILTER, "assign survivor_held_base = (push & (written_slot == base_slot)) |",
       "(push & (written_slot == base_slot))", "1'b0", "held_base without push")
mutant(60, FILTER, "compare_parity   <= replace_parity;", "replace_parity", "1'b0", "compare_parity stuck")

# filter stale check
mutant(61, FILTER, "wire       check_beyond   = {1'b0, read_data[31:0]} >= check_upper;",
       "{1'b0, read_data[31:0]} >= check_upper", "{1'b0, read_data[31:0]} > check_upper", "check_beyond strict")
mutant(62, FILTER, "wire       check_below    = read_data[31:0] < check_lower;",
       "read_data[31:0] < check_lower", "read_data[31:0] <= check_lower", "check_below inclusive")
mutant(63, FILTER, "wire [31:0] check_lower    = check_at_place ? place_lower : base_lower;",
       "check_at_place ? place_lower : base_lower", "base_lower", "check_lower always base")
mutant(64, FILTER, "wire [32:0] check_upper    = check_at_place ? place_upper : base_upper;",
       "check_at_place ? place_upper : base_upper", "base_upper", "check_upper always base")
mutant(65, FILTER, "check_stage_parity    <= check_parity;", "check_parity", "1'b0", "check parity stuck")
mutant(66, FILTER, "wire [30:0] check_bucket   = check_at_place ? place_bucket : base_bucket;",
       "check_at_place ? place_bucket : base_bucket", "base_bucket", "check bucket always base")

# enqueue lanes
mutant(67, ENQUEUE,
       "assign held_low = (lane_valid[0] & below_proposal(lane_slot[5:0])) | (lane_valid[1] & below_proposal(lane_slot[11:6]));",
       "(lane_valid[1] & below_proposal(lane_slot[11:6]))", "1'b0", "enqueue held_low lane 0 only")
mutant(68, ENQUEUE, "lane_entry <= {second_relation, second_vertex, first_relation, first_vertex};",
       "second_relation", "first_relation", "lane 1 takes lane 0 relation")
mutant(69, ENQUEUE,
       "assign held_base = (lane_valid[0] & (lane_slot[5:0] == base_slot)) | (lane_valid[1] & (lane_slot[11:6] == base_slot));",
       "(lane_valid[1] & (lane_slot[11:6] == base_slot))", "1'b0", "enqueue held_base lane 0 only")
mutant(70, ENQUEUE, "assign held_low = (lane_valid[0] & below_proposal(lane_slot[5:0]))",
       "(lane_valid[0] & below_proposal(lane_slot[5:0]))", "1'b0", "enqueue held_low lane 1 only")

# egress parity
mutant(71, EGRESS, "wire [DEPTH-1:0] offerable = entry_valid & ~entry_cancel & ~(entry_parity ^ {DEPTH{offer_parity}});",
       "~(entry_parity ^ {DEPTH{offer_parity}})", "{DEPTH{1'b1}}", "offer ignores parity")
mutant(72, EGRESS, "                     | (|(entry_valid & ~(entry_parity ^ {DEPTH{offer_parity}})));",
       "(|(entry_valid & ~(entry_parity ^ {DEPTH{offer_parity}})))", "1'b0", "parity_held without FIFO")
mutant(73, EGRESS, "assign parity_held = (egress_valid & (data_parity == offer_parity))",
       "(egress_valid & (data_parity == offer_parity))", "1'b0", "parity_held without offer")
mutant(74, EGRESS, "parity <= write_odd[g] ? result_parity[1] : result_parity[0];",
       "write_odd[g] ? result_parity[1] : result_parity[0]", "result_parity[0]", "entry parity from even bank")
mutant(75, EGRESS, "data_parity <= offer_parity;", "offer_parity", "1'b0", "data parity stuck")

# chunk manager direct flush and walk
DIRECT = "wire direct_go = read_request & ~walk_has_chunk & ~chunk_valid & head_valid & head_flush & ~head_empty;"
mutant(76, CHUNKS, DIRECT, "read_request", "1'b0", "no direct flush")
mutant(77, CHUNKS, DIRECT, "~walk_has_chunk", "1'b1", "direct flush with chunks in the list")
mutant(78, CHUNKS, DIRECT, "~head_empty", "1'b1", "direct flush of an empty chunk")
mutant(79, CHUNKS, "wire [5:0] copy_slot = turn ? turn_slot : walk_slot;",
       "turn ? turn_slot : walk_slot", "walk_slot", "walk head and tail not loaded at the turn")
mutant(80, CHUNKS, "wire       freed = chunk_valid & ~direct;", "chunk_valid & ~direct", "chunk_valid",
       "direct chunk freed")
mutant(81, CHUNKS, "wire [9:0]   chunk_link = direct ? walk_tail : chunk_word[90:81];",
       "direct ? walk_tail : chunk_word[90:81]", "chunk_word[90:81]", "direct chunk link from the macro")
mutant(82, CHUNKS, "wire write_wanted = head_valid & ~head_empty & (write_ready | head_flush) & fifo_ready & ~direct_go;",
       "~direct_go", "1'b1", "flush written as well as direct")

# commit wait for read-out and entries above
mutant(83, DRAIN, COMMIT, "read_out", "1'b1", "commit without read_out")
mutant(84, DRAIN, COMMIT, "!above_held", "1'b1", "commit without above_held")
ABOVE = ("assign above_held = (|above_a) || (|above_b) || queue_above != 8'd0 || above_checks != 3'd0"
         " || replace_busy != 8'd0;")
mutant(85, DRAIN, ABOVE, "(|above_a)", "1'b0", "above_held without chunk A")
mutant(86, DRAIN, ABOVE, "(|above_b)", "1'b0", "above_held without chunk B")
mutant(87, DRAIN, ABOVE, "queue_above != 8'd0", "1'b0", "above_held without check queues")
mutant(88, DRAIN, ABOVE, "above_checks != 3'd0", "1'b0", "above_held without checks in flight")
mutant(89, DRAIN, ABOVE, "replace_busy != 8'd0", "1'b0", "above_held without re-placements")

# hand-off slot match
mutant(90, CHUNKS, "assign handoff_slot_match[e] = held && word[80:78] != 3'd0 && word[86:81] == walk_slot;",
       "word[80:78] != 3'd0", "1'b1", "hand-off slot match with empty flushes")


# one record select and the tops' floor tests at the top level
mutant(91, FILTER, "wire same    = record[63] & (record[62:32] == bucket) & (above | bucket_within);",
       "(above | bucket_within)", "1'b1", "merge without bucket_within")
mutant(92, FILTER, "wire [63:0] record  = forward ? {1'b1, written_record[62:0]} : read_data;",
       "forward ? {1'b1, written_record[62:0]} : read_data", "read_data", "no forward of the write register")
mutant(93, FILTER, WALKED, "(own_top ? place_top_walked : window_top_walked)", "1'b0", "walked above never")
mutant(94, TOP, "wire window_top_walked = window_top[30:0] == place_bucket;", "window_top[30:0]",
       "place_top[30:0]", "window top tested as the next base's top")
mutant(95, TOP, "wire place_top_walked  = place_top[30:0] == place_bucket;", "place_top[30:0]",
       "window_top[30:0]", "next base's top tested as the window top")


# shared limits, table reads and hand-off words
mutant(96, DRAIN, "    if (!committed) begin\n      base_lower <= place_shifted[31:0];", "!committed", "1'b1",
       "base limits not held while committed")
mutant(97, DRAIN, "wire [32:0] below_width = ~(33'h1FFFFFFFF << log2_width);", "~(33'h1FFFFFFFF << log2_width)",
       "33'd0", "upper limit without the bits below the width")
mutant(98, CHUNKS, "wire                  odd_first = handoff_write[0];", "handoff_write[0]", "1'b0",
       "hand-off words steered as if the write entry were even")
mutant(99, PARTIAL, "    walk_before <= walk_slot;", "walk_slot", "6'd0", "flush hit at slot 0 alone")

# chunk prefetch: with B's empty test at one pending entry, B never loads and the
# walk holds one chunk at a time
mutant(100, DRAIN, "wire b_empty = pending_b == 6'd0;", "6'd0", "6'd1", "b_empty at one pending entry, no prefetch")


def occurrences(text, expression):
    # an expression that starts or ends in a name must not continue a longer name
    head = r"(?<![A-Za-z0-9_$])" if re.match(r"[A-Za-z0-9_$]", expression) else ""
    tail = r"(?![A-Za-z0-9_$])" if re.search(r"[A-Za-z0-9_$]$", expression) else ""
    return [m.start() for m in re.finditer(head + re.escape(expression) + tail, text)]


def check_numbers():
    numbers = sorted([m[0] for m in MUTANTS] + [r[0] for r in RETIRED])
    if numbers != list(range(1, len(numbers) + 1)):
        sys.exit("mutant numbers are not 1 to %d, each once" % len(numbers))


def place_edits(texts):
    edits = {}
    for number, file, context, expression, replacement, description in MUTANTS:
        text = texts[file]
        count = text.count(context)
        if count != 1:
            sys.exit("mutant %d (%s): its context occurs %d times in rtl/%s" % (number, description, count, file))
        found = occurrences(context, expression)
        if len(found) != 1:
            sys.exit("mutant %d (%s): its expression occurs %d times in its context" % (number, description, len(found)))
        start = text.index(context) + found[0]
        edits.setdefault(file, []).append((start, start + len(expression), number, expression, replacement))
    return edits


def mutate(file, text, edits):
    if "mutant" in text:
        sys.exit("rtl/%s already uses the name mutant" % file)
    if len(re.findall(r"^module\s", text, re.M)) != 1 or "\n);\n" not in text:
        sys.exit("rtl/%s does not hold exactly one module with its port list closed at column 0" % file)
    edits.sort()
    for first, second in zip(edits, edits[1:]):
        if first[1] > second[0]:
            sys.exit("mutants %d and %d overlap in rtl/%s" % (first[2], second[2], file))
    for start, end, number, expression, replacement in reversed(edits):
        text = text[:start] + "((mutant == %d) ? (%s) : (%s))" % (number, replacement, expression) + text[end:]

    # the number comes from +mutant=K at run time, so one build serves every mutant
    select = '\n);\n\n  integer mutant;\n  initial if (!$value$plusargs("mutant=%d", mutant)) mutant = 0;\n'
    text = text.replace("\n);\n", select, 1)
    return "// written by tests/hand_mutants/mutants.py from rtl/%s\n%s" % (file, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    args = parser.parse_args()

    check_numbers()
    texts = {path.name: path.read_text() for path in sorted(args.rtl.glob("*.v"))}
    missing = {m[1] for m in MUTANTS} - set(texts)
    if missing:
        sys.exit("no rtl/%s in %s" % (", ".join(sorted(missing)), args.rtl))
    edits = place_edits(texts)

    out = args.build / "rtl"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for file, text in texts.items():
        if file in edits:
            text = mutate(file, text, edits[file])
        (out / file).write_text(text)

    rows = [(m[0], m[1], "run", m[5], m[3], m[4], "") for m in MUTANTS]
    rows += [(r[0], r[1], "retired", r[2], "", "", r[3]) for r in RETIRED]
    with open(args.build / "mutants.tsv", "w") as table:
        for row in sorted(rows):
            origin = "earlier" if row[0] < FIRST_NEW else "new" if row[0] < FIRST_ADDED else "added"
            fields = [str(row[0]), origin] + [" ".join(field.split()) for field in row[1:]]
            table.write("\t".join(fields) + "\n")
    print("%d mutants in %d files, %d retired" % (len(MUTANTS), len(edits), len(RETIRED)))


if __name__ == "__main__":
    main()
