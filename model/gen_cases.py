#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Test case sets for the testbench
# ----------------------------------------------------------------------------

import argparse
import copy
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mapping
from hypercuts import HyperCuts, Forest
from mapping import Mapped
import pcl_model
from pcl_model import (TREE_STAGES, DEPTH, TARGET_DIT, FIELDS, WIDTH, Image, Rule, classify,
                       prefix_mask,
                       linear_search, key_pack, ptr_pack, ptr_unpack, dit_pack, node_pack,
                       node_cuts, rule_unpack, rule_pack, target_rule, target_tree)
from rulegen import (make_acl, point_in, cluster_key, site_key, random_key, TEMPLATES,
                     SITE_TEMPLATES)

CHANGED_KEYS = 10

COMMAND = 'make cases (python3 model/gen_cases.py --out tests/cases)'

# ----------------------------------------------------------------------------
# Set definitions
# ----------------------------------------------------------------------------
# rule_keys: keys drawn inside each rule; cluster and random keys fill the rest.
# Settings missing from a set take the values of DEFAULTS. A set without binth
# uses RULE_STAGES, the longest list that the rule stages can hold.

DEFAULTS = dict(plan='campus', stride=7, spfac=4.0, inversion=mapping.INVERSION_FACTOR,
                packing='stages', binth=None)

PLANS = {'campus': (TEMPLATES, cluster_key),
         'sites':  (SITE_TEMPLATES, site_key)}

SETS = {
    'small':    dict(seed=101, rules=60, catch_all=False, binth=4, rule_keys=4,
                     cluster=40, random=20),
    'catchall': dict(seed=202, rules=40, catch_all=True, rule_keys=3,
                     cluster=80, random=100),
    'workload': dict(seed=303, rules=120, catch_all=False, rule_keys=8,
                     cluster=740, random=300),
    'update':   dict(seed=404, rules=60, catch_all=False, binth=4, rule_keys=2,
                     cluster=60, random=20),

    # Fills the tables, so it is checked by make model only and never loaded
    # by the testbench. The larger space factor gives a wider tree and fewer
    # copies of each rule, and the higher inversion factor puts inverted roots
    # below the last stage. Lists are packed by address because Algorithm 3
    # leaves the last rule stage about a third short here and finds no place
    # for a list from about 90% fill.
    'full':     dict(seed=910, rules=680, catch_all=False, rule_keys=4,
                     cluster=1600, random=600, plan='sites', stride=5, spfac=16.0,
                     inversion=1.5, packing='rows'),

    # Written straight into the images, with no ACL (see the cut set below)
    'cuts':     dict(seed=505, directed=True, nodes=25, small=(7, 6, 3),
                     dit_lists=6, child_maps=4),

    # Written straight into the images as well, with internal nodes two to
    # six deep and late rule lists (see the directed set below)
    'directed': dict(seed=606, directed=True, nodes=36, leaves=10, lists=32, tries=6),
}

ALL_SETS = ['small', 'catchall', 'workload', 'update', 'full', 'cuts', 'directed']


def setting(config, name):
    return config.get(name, DEFAULTS[name])


def build(config):
    templates, _ = PLANS[setting(config, 'plan')]
    acl = make_acl(config['seed'], config['rules'], stride=setting(config, 'stride'),
                   catch_all=config['catch_all'], templates=templates)
    builder = HyperCuts(binth=setting(config, 'binth'), spfac=setting(config, 'spfac'))
    forest = Forest(acl, builder)
    mapped = Mapped(forest, setting(config, 'inversion'), setting(config, 'packing'))
    return acl, builder, mapped


def make_keys(config, acl):
    _, flow_key = PLANS[setting(config, 'plan')]
    rng = random.Random(config['seed'] + 1)
    keys = []
    for rule in acl:
        if rule.comment == 'catch-all':
            continue
        keys += [point_in(rng, rule) for _ in range(config['rule_keys'])]
    keys += [flow_key(rng) for _ in range(config['cluster'])]
    keys += [random_key(rng) for _ in range(config['random'])]
    rng.shuffle(keys)
    return keys


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def update_line(target, addr, data):
    return '%068x' % ((target << 264) | (addr << 256) | data)


def write_updates(path, lines):
    with open(path, 'w') as out:
        for target, addr, data in lines:
            out.write(update_line(target, addr, data) + '\n')
        out.write('F' * 68 + '\n')


def key_line(key, result):
    hit, action, index = result
    return '%034x' % ((key_pack(key) << 32) | (hit << 28) | (action << 12) | index)


def write_keys(path, keys, results):
    with open(path, 'w') as out:
        for key, result in zip(keys, results):
            out.write(key_line(key, result) + '\n')
        out.write('F' * 34 + '\n')


def write_rules(path, name, acl):
    with open(path, 'w') as out:
        out.write('# Generated by %s. Set %s, %d rules.\n' % (COMMAND, name, len(acl)))
        out.write('# index SA                 DA                 SP          DP          '
                  'prot action comment\n')
        for rule in sorted(acl, key=lambda r: r.index):
            out.write(rule.text().rstrip() + '\n')


def flow_name(trace):
    if not trace['reads']:
        return 'direct'
    return 'inverted' if trace['flow'] else 'forward'


def balance(fill):
    if not max(fill):
        return '-'
    return '%.0f%%' % (100.0 * sum(fill) / len(fill) / max(fill))


def stats_text(name, config, acl, builder, mapped, keys, results, traces, extra=()):
    image = mapped.image
    lines = image.updates()
    out = []
    out.append('# Generated by %s. Set %s.' % (COMMAND, name))
    out.append('')
    out.append('Rule stages          %d (%s)' % (pcl_model.RULE_STAGES,
                                                 pcl_model.RULE_STAGES_SOURCE))
    out.append('Rules                %d' % len(acl))
    out.append('Seed                 %d' % config['seed'])
    out.append('Leaf size (binth)    %d' % builder.binth)
    out.append('Inversion factor     %.1f' % mapped.inversion_factor)
    forest = mapped.forest
    internal = [r for r in forest.unique if r.internal]
    out.append('DIT entries used     %d' % sum(1 for w in image.dit if w))
    out.append('Subtrees             %d distinct, %d with nodes, %d inverted' % (
        len(forest.unique), len(internal), len(mapped.inverted)))
    out.append('Rules pushed up      %d, pushed back down into %d leaf lists' % (
        builder.pushed_up, builder.pushed_down))
    out.append('Update lines         %d (DIT %d, tree %d, rule %d)' % (
        len(lines), sum(1 for t, _, _ in lines if t == 0),
        sum(1 for t, _, _ in lines if 1 <= t <= TREE_STAGES),
        sum(1 for t, _, _ in lines if t >= 0x10)))
    out.append('')

    out.append('Tree stage fill in words (capacity target %d of 256)' % mapped.tree_capacity)
    out.append('Stage  Forward  Inverted  Total  Non-zero')
    for stage, (forward, inverted) in enumerate(mapped.tree_fill()):
        nonzero = sum(1 for w in image.tree[stage] if w)
        out.append('T%d     %7d  %8d  %5d  %8d' % (stage + 1, forward, inverted,
                                                  forward + inverted, nonzero))
    out.append('Balance (mean over largest stage)  %s' % balance(
        [sum(flows) for flows in mapped.tree_fill()]))
    out.append('')

    out.append('Rule stage fill in words (capacity target %d of 256)' % mapped.rule_capacity)
    out.append('Stage  Words')
    for stage, words in enumerate(mapped.rule_fill()):
        out.append('%-5s  %5d' % ('R%d' % (stage + 1), words))
    out.append('Balance (mean over largest stage)  %s' % balance(mapped.rule_fill()))
    out.append('')

    lengths = [len(indices) for indices in mapped.lists]
    out.append('Distinct rule lists  %d' % len(lengths))
    out.append('List length          ' + '  '.join(
        '%d:%d' % (n, lengths.count(n)) for n in range(1, pcl_model.RULE_STAGES + 1)))
    out.append('')

    flows = [flow_name(t) for t in traces]
    hits = sum(r[0] for r in results)
    out.append('Keys                 %d (%d hit, %d miss)' % (len(keys), hits, len(keys) - hits))
    out.append('Forward flow         %d' % flows.count('forward'))
    out.append('Inverted flow        %d' % flows.count('inverted'))
    out.append('DIT leaf, no node    %d' % flows.count('direct'))
    out.extend(extra)
    return '\n'.join(out) + '\n'


# ----------------------------------------------------------------------------
# Memory balance
# ----------------------------------------------------------------------------
# Terms of the reference paper: the ideal stage capacity is the words in use
# over the stages, and the overall balancing is the mean stage over the
# fattest stage.

def percent(part, whole):
    return '%.0f%%' % (100.0 * part / whole) if whole else '-'


def stage_table(names, fill):
    ideal = sum(fill) / len(fill)
    lines = ['Stage  Words  Of %d  Of ideal' % DEPTH]
    for name, words in zip(names, fill):
        lines.append('%-5s  %5d  %6s  %8s' % (name, words, percent(words, DEPTH),
                                              percent(words, ideal)))
    fattest = max(range(len(fill)), key=lambda i: (fill[i], -i))
    lines.append('Ideal stage capacity %.1f words' % ideal)
    lines.append('Fattest stage        %s, %d words' % (names[fattest], fill[fattest]))
    lines.append('Overall balancing    %s' % balance(fill))
    return lines


def balance_lines(mapped, traces):
    stages = pcl_model.RULE_STAGES
    tree = [sum(flows) for flows in mapped.tree_fill()]
    rules = mapped.rule_fill()
    out = ['', 'Memory balance', '']
    out.append('Tree words           %d of %d (%s)' % (sum(tree), TREE_STAGES * DEPTH,
                                                     percent(sum(tree), TREE_STAGES * DEPTH)))
    out.append('Rule words           %d of %d (%s)' % (sum(rules), stages * DEPTH,
                                                     percent(sum(rules), stages * DEPTH)))
    out.append('')
    out += stage_table(['T%d' % (k + 1) for k in range(TREE_STAGES)], tree)
    out.append('')
    out += stage_table(['R%d' % (j + 1) for j in range(stages)], rules)

    # Two lists longer than half a row never share an address
    addresses = set(addr for addr, _ in mapped.lists.values())
    long_lists = sum(1 for indices in mapped.lists if 2 * len(indices) > stages)
    out.append('Addresses in use     %d of %d, %d of them by a list of %d or more rules' % (
        len(addresses), DEPTH, long_lists, stages // 2 + 1))
    out.append('')

    # Roots and the keys that start at them
    out.append('Subtree roots by stage: DIT entries, their dist and the keys through them')
    out.append('Stage  Forward  Dist  Keys  Inverted  Dist  Keys')
    entries = {}
    for dit_addr, root in enumerate(mapped.forest.roots):
        if root is not None and root.internal:
            flow = 1 if root.subtree in mapped.inverted else 0
            entries.setdefault((root.unit.stage, flow), set()).add(dit_addr)
    for stage in range(1, TREE_STAGES + 1):
        columns = []
        for flow, dist in ((0, stage - 1), (1, TREE_STAGES - stage)):
            used = entries.get((stage, flow), set())
            keys = sum(1 for t in traces if t['reads'] and t['dit'] in used)
            columns += [len(used), dist, keys]
        out.append('T%d     %7d  %4d  %4d  %8d  %4d  %4d' % ((stage,) + tuple(columns)))
    return out


# ----------------------------------------------------------------------------
# Plain sets
# ----------------------------------------------------------------------------

def catch_all_only(acl, key):
    matches = [rule for rule in acl if rule.matches(key)]
    return len(matches) == 1 and matches[0].comment == 'catch-all'


def plain_set(name, folder):
    config = SETS[name]
    acl, builder, mapped = build(config)
    keys = make_keys(config, acl)
    traces = []
    results = []
    for key in keys:
        trace = {}
        results.append(classify(mapped.image, key, trace))
        traces.append(trace)
        if results[-1] != linear_search(acl, key):
            raise SystemExit('%s: image and ACL disagree on key %s' % (name, key))

    extra = []
    if config['catch_all']:
        only = sum(1 for key in keys if catch_all_only(acl, key))
        extra.append('Catch-all only       %d' % only)
    if name == 'full':
        extra += balance_lines(mapped, traces)

    os.makedirs(folder, exist_ok=True)
    write_updates(os.path.join(folder, 'updates.hex'), mapped.image.updates())
    write_keys(os.path.join(folder, 'keys.hex'), keys, results)
    write_rules(os.path.join(folder, 'rules.txt'), name, acl)
    with open(os.path.join(folder, 'stats.txt'), 'w') as out:
        out.write(stats_text(name, config, acl, builder, mapped, keys, results, traces, extra))


# ----------------------------------------------------------------------------
# Update set
# ----------------------------------------------------------------------------

def leaf_word(image, trace):
    """Last tree word read, when it is a leaf word"""
    if not trace['reads']:
        return None
    stage, addr = trace['reads'][-1]
    word = image.tree[stage - 1][addr]
    if (word >> 11) & 1 or not word:
        return None
    return stage, addr


def results_of(image, keys):
    return [classify(image, key) for key in keys]


def differs(image, update, keys):
    after = image.copy()
    after.write(*update)
    return sum(1 for a, b in zip(results_of(image, keys), results_of(after, keys)) if a != b)


def tree_update(image, mapped, keys, traces, flow, taken):
    """Point a leaf word of one flow at another list"""
    words = {}
    for key, trace in zip(keys, traces):
        if trace['flow'] != flow or trace['dit'] in taken:
            continue
        where = leaf_word(image, trace)
        if where:
            words.setdefault(where, []).append(key)
    pointers = sorted(set(mapped.list_pointer([mapped.rule_by_index[i] for i in indices])
                          for indices in mapped.lists))
    for (stage, addr), reached in sorted(words.items(), key=lambda w: (-len(w[1]), w[0])):
        for pointer in pointers:
            update = (target_tree(stage), addr, pointer)
            if pointer != image.tree[stage - 1][addr] and differs(image, update, reached) >= 2:
                return update, reached
    raise SystemExit('update set: no tree word of flow %d to change' % flow)


def rule_update(image, keys, stage, taken):
    """Change the action of a rule that wins for some keys"""
    wins = {}
    for key in keys:
        trace = {}
        hit, action, index = classify(image, key, trace)
        if not hit or trace['dit'] in taken or not trace['reads']:
            continue
        pointer = ptr_unpack(trace['leaf'])
        if pointer['first'] <= stage - 1 < pointer['first'] + pointer['count']:
            rule = rule_unpack(image.rules[stage - 1][pointer['addr']])
            if rule.index == index:
                wins.setdefault(pointer['addr'], []).append(key)
    for addr, reached in sorted(wins.items(), key=lambda w: (-len(w[1]), w[0])):
        rule = rule_unpack(image.rules[stage - 1][addr])
        rule.action ^= 0x8000
        return (target_rule(stage), addr, rule_pack(rule)), reached
    raise SystemExit('update set: no winning rule in rule stage %d' % stage)


def dit_update(image, keys, traces, taken):
    """Give a DIT entry another entry's root in the other flow"""
    used = {}
    for key, trace in zip(keys, traces):
        if trace['reads'] and trace['dit'] not in taken:
            used.setdefault(trace['dit'], []).append(key)
    for addr, reached in sorted(used.items(), key=lambda u: (-len(u[1]), u[0])):
        flow = (image.dit[addr] >> 20) & 1
        for other in range(256):
            word = image.dit[other]
            if (word >> 20) & 1 == flow or not (word >> 11) & 1:
                continue
            update = (TARGET_DIT, addr, word)
            if differs(image, update, reached) >= 2:
                return update, reached
    raise SystemExit('update set: no DIT entry to change')


def update_set(folder):
    name = 'update'
    config = SETS[name]
    acl, builder, mapped = build(config)
    image = mapped.image
    base_keys = make_keys(config, acl)

    # A larger pool to choose the updated words and their keys from
    rng = random.Random(config['seed'] + 2)
    pool = [point_in(rng, rule) for rule in acl for _ in range(40)]
    pool += [cluster_key(rng) for _ in range(4000)]
    keys = base_keys + pool
    traces = []
    for key in keys:
        trace = {}
        classify(image, key, trace)
        traces.append(trace)

    # Batch: forward tree word, late rule stage, inverted tree word, DIT,
    # second late rule stage. Each one is chosen on DIT entries that the
    # others leave alone, so every step changes some result.
    batch = []
    taken = set()

    def claim(update, reached):
        batch.append(update)
        for key in reached:
            taken.add(traces[keys.index(key)]['dit'])

    claim(*tree_update(image, mapped, keys, traces, 0, taken))
    claim(*rule_update(image, keys, pcl_model.RULE_STAGES, taken))
    claim(*tree_update(image, mapped, keys, traces, 1, taken))
    claim(*dit_update(image, keys, traces, taken))
    claim(*rule_update(image, keys, pcl_model.RULE_STAGES - 1, taken))

    # Images after each prefix of the batch
    steps = [image]
    for update in batch:
        after = steps[-1].copy()
        after.write(*update)
        steps.append(after)

    # Add pool keys whose result changes at each step
    expected = [results_of(step, pool) for step in steps]
    extra = []
    for m in range(1, len(steps)):
        changed = [key for key, a, b in zip(pool, expected[m], expected[m - 1]) if a != b]
        extra += [key for key in changed if key not in extra][:CHANGED_KEYS]
    keys = base_keys + extra
    random.Random(config['seed'] + 3).shuffle(keys)
    traces = []
    for key in keys:
        trace = {}
        classify(image, key, trace)
        traces.append(trace)

    expected = [results_of(step, keys) for step in steps]
    for m in range(1, len(steps)):
        if expected[m] == expected[m - 1]:
            raise SystemExit('update set: update %d changes no result' % m)

    base = [linear_search(acl, key) for key in keys]
    if base != expected[0]:
        raise SystemExit('update set: base image and ACL disagree')

    os.makedirs(folder, exist_ok=True)
    write_updates(os.path.join(folder, 'updates.hex'), image.updates())
    write_keys(os.path.join(folder, 'keys.hex'), keys, expected[0])
    write_updates(os.path.join(folder, 'updates_b.hex'), batch)
    for m, results in enumerate(expected):
        write_keys(os.path.join(folder, 'keys_b%d.hex' % m), keys, results)
    write_rules(os.path.join(folder, 'rules.txt'), name, acl)

    extra = ['', 'Batch (updates_b.hex), keys changed against the step before']
    names = ['T%d leaf word, forward flow', 'R%d rule word, action changed',
             'T%d leaf word, inverted flow', 'DIT entry %s, root of the other flow',
             'R%d rule word, action changed']
    for m, (target, addr, data) in enumerate(batch, 1):
        if target == TARGET_DIT:
            what = names[m - 1] % ('%02x' % addr)
        elif target < 0x10:
            what = names[m - 1] % target
        else:
            what = names[m - 1] % (target - 0x10 + 1)
        changed = sum(1 for a, b in zip(expected[m], expected[m - 1]) if a != b)
        extra.append('%d  target %02x addr %02x  %-38s %3d keys' % (m, target, addr, what, changed))
    results = expected[0]
    with open(os.path.join(folder, 'stats.txt'), 'w') as out:
        out.write(stats_text(name, config, acl, builder, mapped, keys, results, traces, extra))
    return batch

# ----------------------------------------------------------------------------
# Cut set
# ----------------------------------------------------------------------------
# Each node is the root of its own DIT entry and each child that a key reaches
# is a leaf. A leaf's list depends only on its stage and address, so nodes
# that reach the same address share the word.

HALVES = ([(stage, 0) for stage in range(1, TREE_STAGES)]
          + [(stage, 1) for stage in range(TREE_STAGES, 1, -1)])
INDEX_BITS = 8
WINDOW = 7
ANY = ((0, 0), (0, 0), (0, 0xFFFF), (0, 0xFFFF), (0, 0))


def half_name(half):
    stage, flow = half
    return 'T%d%s' % (stage, 'r' if flow else 'f')


def popcount(value):
    return bin(value).count('1')


count_ones = getattr(int, 'bit_count', popcount)


# Placement selects of pcl_cut: window bit b of a field lands on index bit i
SELECTS = [(field, i, b) for field in FIELDS for i in range(INDEX_BITS)
           for b in range(min(i, WINDOW - 1) + 1)]
SELECT_BIT = {select: n for n, select in enumerate(SELECTS)}


def select_mask(cuts):
    mask = 0
    for field, offset, count in cuts:
        for b in range(count):
            mask |= 1 << SELECT_BIT[(field, offset + b, b)]
    return mask


def layouts(total):
    """Every split of index bits 0 to total - 1 into fields, one run each"""
    found = []
    for parts in range(1, len(FIELDS) + 1):
        for edges in itertools.combinations(range(1, total), parts - 1):
            edges = (0,) + edges + (total,)
            runs = [(edges[n], edges[n + 1] - edges[n]) for n in range(parts)]
            if max(count for _, count in runs) > WINDOW:
                continue
            for fields in itertools.permutations(FIELDS, parts):
                cuts = tuple((f, offset, count) for f, (offset, count) in zip(fields, runs))
                found.append((select_mask(cuts), cuts))
    return found


# Node layouts
# Greedy on the selects not yet active in the half. Only one run of a node
# can end at index bit 7, so 25 nodes leave about 35 of the 175 selects of a
# half inactive (the top window bits of some offsets). The small blocks go
# first because they add little once the full ones are placed.

def plan_half(rng, config, options):
    sizes = list(config['small']) + [INDEX_BITS] * (config['nodes'] - len(config['small']))
    covered = 0
    plan = []
    for size in sizes:
        gains = [count_ones(mask & ~covered) for mask, _ in options[size]]
        best = max(gains)
        mask, cuts = rng.choice([option for option, gain in zip(options[size], gains)
                                 if gain == best])
        covered |= mask
        plan.append(cuts)
    return plan


def plan_shifts(rng, plan):
    """Shifts of each field spread from 0 to the top of the field"""
    runs = {}
    for n, cuts in enumerate(plan):
        for field, _, count in cuts:
            runs.setdefault(field, []).append((n, count))
    shifts = {}
    for field, found in runs.items():
        steps = list(range(len(found)))
        rng.shuffle(steps)
        for step, (n, count) in zip(steps, found):
            top = WIDTH[field] - count
            shifts[(n, field)] = top if len(found) == 1 else (step * top) // (len(found) - 1)
    return shifts


def index_patterns(rng, size):
    """All ones, then patterns in which each index bit is set without each other"""
    width = 1
    while math.comb(width, width // 2) < size:
        width += 1
    subsets = rng.sample(list(itertools.combinations(range(width), width // 2)), size)
    patterns = [(1 << size) - 1]
    patterns += [sum(1 << bit for bit in range(size) if k in subsets[bit])
                 for k in range(width)]
    return patterns


def child_stage(node):
    if node['flow']:
        return node['stage'] - 1 - node['dist']
    return node['stage'] + 1 + node['dist']


def most_dist(stage, flow):
    return stage - 2 if flow else TREE_STAGES - stage - 1


def node_key(rng, node, pattern):
    key = [rng.getrandbits(WIDTH[field]) for field in FIELDS]
    for field, (shift, count, offset) in node['cuts'].items():
        bits = ((1 << count) - 1) << shift
        value = ((pattern >> offset) << shift) & bits
        key[FIELDS.index(field)] = (key[FIELDS.index(field)] & ~bits) | value
    key[0] = (key[0] & 0x0FFFFFFF) | ((node['dit'] >> 4) << 28)
    key[1] = (key[1] & 0x0FFFFFFF) | ((node['dit'] & 15) << 28)
    return tuple(key)


def top_nibbles(node):
    """SA and DA bits 31:28 inside the node's windows"""
    wanted = []
    for field in ('sa', 'da'):
        shift, count, _ = node['cuts'].get(field, (0, 0, 0))
        wanted.append(((((1 << count) - 1) << shift) >> 28) & 15)
    return wanted


# Rule pool
# Catch-all rules at addresses 0 to 3 of five rule stages. At addresses 0
# and 1 the later stage has the lower index, at 2 and 3 the earlier one, so
# the winner of a list is the rule at one end of it.

def pool_stages():
    last = pcl_model.RULE_STAGES
    return sorted(set((1, last // 3 + 1, 2 * last // 3 + 1, last - 1, last)))


def rule_pool():
    last = pcl_model.RULE_STAGES
    rules = {}
    for addr in range(4):
        for stage in pool_stages():
            rank = last - stage if addr < 2 else stage
            rules[(stage, addr)] = Rule(0x100 + 0x20 * addr + rank,
                                        0xC000 | (addr << 8) | stage, *ANY,
                                        comment='R%d[%02x]' % (stage, addr))
    return rules


def rule_lists():
    """One list won by each pool rule, longest first, lengths N down to 1"""
    last = pcl_model.RULE_STAGES
    stages = pool_stages()
    winners = []
    for addr in range(4):
        for n, stage in enumerate(stages):
            if addr < 2:
                low, high = 1, stages[n + 1] - 1 if n + 1 < len(stages) else last
            else:
                low, high = stages[n - 1] + 1 if n else 1, last
            winners.append((high - low + 1, addr, stage, high))
    winners.sort(key=lambda winner: (-winner[0], winner[1], winner[2]))
    lists = []
    for n, (longest, addr, stage, high) in enumerate(winners):
        length = min(longest, last - n % last)
        end = min(high, stage + length - 1)
        lists.append((ptr_pack(addr, first=end - length, count=length), (stage, addr)))
    return lists


def syndrome(addr):
    """Extended Hamming syndrome: addresses 1 to 3 bits apart never share it"""
    value = 0
    for bit in range(INDEX_BITS):
        if (addr >> bit) & 1:
            value ^= 8 | bit
    return value


def leaf_list(lists, stage, addr):
    return lists[(syndrome(addr) ^ stage) % 16][0]


def build_cuts(config):
    rng = random.Random(config['seed'])
    options = {size: layouts(size) for size in set((INDEX_BITS,) + tuple(config['small']))}

    # Nodes of every stage half
    nodes = []
    for half in HALVES:
        stage, flow = half
        plan = plan_half(rng, config, options)
        shifts = plan_shifts(rng, plan)
        for n, cuts in enumerate(plan):
            longest = most_dist(stage, flow)
            nodes.append(dict(
                stage=stage, flow=flow, size=sum(count for _, _, count in cuts),
                cuts={field: (shifts[(n, field)], count, offset)
                      for field, offset, count in cuts},
                dist=rng.randint(1, longest) if longest and n % 4 == 1 else 0))

    # DIT entries, nodes with windows in SA or DA bits 31:28 first
    free = list(range(DEPTH))
    order = sorted(range(len(nodes)), key=lambda n: -sum(map(popcount, top_nibbles(nodes[n]))))
    for n in order:
        sa_top, da_top = top_nibbles(nodes[n])
        scores = [popcount((entry >> 4) & sa_top) + popcount(entry & 15 & da_top)
                  for entry in free]
        best = max(scores)
        entry = rng.choice([e for e, score in zip(free, scores) if score == best])
        free.remove(entry)
        nodes[n]['dit'] = entry
    if len(free) < config['dit_lists']:
        raise SystemExit('cuts: %d DIT entries left for lists' % len(free))

    # Keys and child indices
    maps = {}
    leaves = {stage: set() for stage in range(1, TREE_STAGES + 1)}
    for node in nodes:
        target = child_stage(node)
        if node['size'] == INDEX_BITS:
            pool = maps.setdefault(target, [])
            if len(pool) < config['child_maps']:
                pool.append(index_patterns(rng, INDEX_BITS))
            patterns = rng.choice(pool)
        else:
            patterns = index_patterns(rng, node['size'])
        node['keys'] = [node_key(rng, node, pattern) for pattern in patterns]
        probe = node_pack(0, 0, node['cuts'])
        node['indices'] = [pcl_model.node_index(probe, key) for key in node['keys']]
        if node['size'] == INDEX_BITS:
            leaves[target].update(node['indices'])

    # Bases of the small blocks, reusing leaves where they can
    for node in nodes:
        if node['size'] == INDEX_BITS:
            node['base'] = 0
            continue
        target = leaves[child_stage(node)]
        bases = range(1 << node['size'], DEPTH, 1 << node['size'])
        scores = [len(set(base | index for index in node['indices']) - target)
                  for base in bases]
        best = min(scores)
        node['base'] = rng.choice([b for b, score in zip(bases, scores) if score == best])
        target.update(node['base'] | index for index in node['indices'])

    # Node addresses, away from the neighbours of leaves
    for stage in range(1, TREE_STAGES + 1):
        spare = [a for a in range(DEPTH) if a not in leaves[stage]]
        for node in nodes:
            if node['stage'] != stage:
                continue
            scores = [sum(1 for bit in range(INDEX_BITS) if a ^ (1 << bit) in leaves[stage])
                      for a in spare]
            best = min(scores)
            node['addr'] = rng.choice([a for a, score in zip(spare, scores) if score == best])
            spare.remove(node['addr'])

    # Image
    image = Image()
    pool = rule_pool()
    for (stage, addr), rule in pool.items():
        image.write(target_rule(stage), addr, rule_pack(rule))
    lists = rule_lists()
    for stage, found in leaves.items():
        for addr in found:
            image.write(target_tree(stage), addr, leaf_list(lists, stage, addr))
    for node in nodes:
        image.write(target_tree(node['stage']), node['addr'],
                    node_pack(node['base'], node['dist'], node['cuts']))
        dist = TREE_STAGES - node['stage'] if node['flow'] else node['stage'] - 1
        image.write(TARGET_DIT, node['dit'],
                    dit_pack(ptr_pack(node['addr'], dist, 1), node['flow']))

    # Lists straight from the DIT, in both flows
    keys = []
    for n, entry in enumerate(sorted(free)[:config['dit_lists']]):
        image.write(TARGET_DIT, entry, dit_pack(lists[(16 + n) % len(lists)][0], n & 1))
        for _ in range(2):
            key = [rng.getrandbits(WIDTH[field]) for field in FIELDS]
            key[0] = (key[0] & 0x0FFFFFFF) | ((entry >> 4) << 28)
            key[1] = (key[1] & 0x0FFFFFFF) | ((entry & 15) << 28)
            keys.append(tuple(key))

    # Every node key must read its node and then the intended leaf
    for node in nodes:
        for key, index in zip(node['keys'], node['indices']):
            trace = {}
            hit = classify(image, key, trace)[0]
            want = [(node['stage'], node['addr']), (child_stage(node), node['base'] | index)]
            if not hit or trace['reads'] != want:
                raise SystemExit('cuts: key %s reads %s, not %s' % (key, trace['reads'], want))
        keys += node['keys']
    rng.shuffle(keys)
    return image, nodes, pool, lists, keys


# ----------------------------------------------------------------------------
# Cut coverage
# ----------------------------------------------------------------------------
# A key sees a select stuck at 0 when the select is active, its window bit is
# 1 and the result changes with that index bit cleared. It sees the select
# stuck at 1 when the window bit is 1, the index bit is 0 and the result
# changes with the bit set.

def list_result(image, key, ptr):
    if (ptr >> 11) & 1:
        return (0, 0, 0)
    fields = ptr_unpack(ptr)
    best = None
    for stage in range(fields['first'], min(fields['first'] + fields['count'],
                                            pcl_model.RULE_STAGES)):
        rule = rule_unpack(image.rules[stage][fields['addr']])
        if rule.valid and rule.matches(key) and (best is None or rule.index < best.index):
            best = rule
    return (1, best.action, best.index) if best else (0, 0, 0)


def forced_walk(image, key, address=None):
    """Lookup with the child address of the first node read replaced"""
    word = image.dit[pcl_model.dit_address(key)]
    ptr = word & 0xFFFFF
    flow = (word >> 20) & 1
    order = range(1, TREE_STAGES + 1) if flow == 0 else range(TREE_STAGES, 0, -1)
    first = None
    for stage in order:
        if not (ptr >> 11) & 1:
            continue
        if (ptr >> 8) & 7:
            ptr -= 1 << 8
            continue
        node = image.tree[stage - 1][ptr & 0xFF]
        if not (node >> 11) & 1:
            ptr = node & 0xFFFFF
            continue
        child = (node & 0xFF) | pcl_model.node_index(node, key)
        if first is None:
            first = (stage, flow, ptr & 0xFF, node, child)
            if address is not None:
                child = address
        ptr = (1 << 11) | (((node >> 8) & 7) << 8) | child
    return first, list_result(image, key, ptr)


def cut_coverage(image, keys):
    found = {half: dict(nodes=set(), dist=set(), keys=0, configs=set(), clear=set(),
                        set=set(), bits_clear=set(), bits_set=set())
             for half in HALVES}
    for key in keys:
        first, result = forced_walk(image, key)
        if first is None:
            continue
        stage, flow, addr, word, child = first
        if (stage, flow) not in found:
            continue
        half = found[(stage, flow)]
        half['nodes'].add(addr)
        half['keys'] += 1
        if (word >> 8) & 7:
            half['dist'].add(addr)
        outcome = {}

        def differs(address):
            if address not in outcome:
                outcome[address] = forced_walk(image, key, address)[1] != result
            return outcome[address]

        for field, (shift, count, offset) in node_cuts(word).items():
            if count:
                half['configs'].add((field, count, offset, shift))
            window = (pcl_model.key_field(key, field) >> shift) & ((1 << WINDOW) - 1)
            for b in range(WINDOW):
                if not (window >> b) & 1:
                    continue
                for i in range(b, INDEX_BITS):
                    bit = 1 << i
                    if count > b and offset == i - b:
                        if differs(child & ~bit):
                            half['clear'].add((field, i, b))
                            half['bits_clear'].add(i)
                    elif not child & bit and differs(child | bit):
                        half['set'].add((field, i, b))
                        half['bits_set'].add(i)
    return found


def coverage_lines(found):
    terms = len(SELECTS)
    out = ['Stage  Nodes  Dist>0  Keys  Configs  Counts   Offsets  Shifts SA DA SP DP PR'
           '  Stuck 0  Stuck 1  Index bits']
    for half in HALVES:
        figures = found[half]
        configs = figures['configs']
        counts = ''.join(str(c) for c in range(1, WINDOW + 1)
                         if any(cfg[1] == c for cfg in configs))
        offsets = ''.join(str(o) for o in range(INDEX_BITS)
                          if any(cfg[2] == o for cfg in configs))
        shifts = ' '.join('%2d' % len(set(cfg[3] for cfg in configs if cfg[0] == field))
                          for field in FIELDS)
        bits = len(figures['bits_clear'] & figures['bits_set'])
        out.append('%-5s  %5d  %6d  %4d  %7d  %-7s  %-8s %s  %3d/%d  %3d/%d  %d of %d' % (
            half_name(half), len(figures['nodes']), len(figures['dist']), figures['keys'],
            len(configs), counts, offsets, '       ' + shifts, len(figures['clear']), terms,
            len(figures['set']), terms, bits, INDEX_BITS))
    total = sum(len(found[half]['configs']) for half in HALVES)
    out.append('Configurations       %d (stage, flow, field, count, offset, shift)' % total)
    out.append('Selects seen         %d stuck at 0, %d stuck at 1, of %d' % (
        sum(len(found[half]['clear']) for half in HALVES),
        sum(len(found[half]['set']) for half in HALVES), terms * len(HALVES)))
    return out


def cuts_stats(config, image, nodes, lists, keys, results, found):
    lines = image.updates()
    flows = {'forward': 0, 'inverted': 0, 'direct': 0}
    for key in keys:
        trace = {}
        classify(image, key, trace)
        flows[flow_name(trace)] += 1
    hits = sum(result[0] for result in results)
    out = ['# Generated by %s. Set cuts.' % COMMAND, '']
    out.append('Directed set for the cut logic. The images are written by the model, not')
    out.append('built from an ACL, and the expected results come from the bit-exact image')
    out.append('lookup (classify), because there is no ACL to search.')
    out.append('')
    out.append('Rule stages          %d (%s)' % (pcl_model.RULE_STAGES,
                                                 pcl_model.RULE_STAGES_SOURCE))
    out.append('Seed                 %d' % config['seed'])
    out.append('Internal nodes       %d, each the root of one DIT entry' % len(nodes))
    out.append('DIT entries used     %d (%d rule lists)' % (
        sum(1 for word in image.dit if word), config['dit_lists']))
    out.append('Update lines         %d (DIT %d, tree %d, rule %d)' % (
        len(lines), sum(1 for t, _, _ in lines if t == 0),
        sum(1 for t, _, _ in lines if 1 <= t <= TREE_STAGES),
        sum(1 for t, _, _ in lines if t >= 0x10)))
    out.append('')
    out.append('Tree stage words')
    out.append('Stage  Nodes  Leaves')
    for stage in range(1, TREE_STAGES + 1):
        words = [w for w in image.tree[stage - 1] if w]
        internal = sum(1 for w in words if (w >> 11) & 1)
        out.append('T%d     %5d  %6d' % (stage, internal, len(words) - internal))
    out.append('')
    out.append('Rule lists (leaf colour = Hamming syndrome of the leaf address XOR stage)')
    out.append('List  Stages  Length  Winner')
    for n, (ptr, (stage, addr)) in enumerate(lists):
        fields = ptr_unpack(ptr)
        out.append('%4d  %2d-%-3d  %6d  R%d[%02x]' % (
            n, fields['first'] + 1, fields['first'] + fields['count'], fields['count'],
            stage, addr))
    out.append('')
    out.append('Keys                 %d (%d hit, %d miss)' % (len(keys), hits, len(keys) - hits))
    out.append('Forward flow         %d' % flows['forward'])
    out.append('Inverted flow        %d' % flows['inverted'])
    out.append('DIT leaf, no node    %d' % flows['direct'])
    out.append('')
    out.append('Cut coverage by stage half. A select is a (field, index bit, window bit)')
    out.append('term of pcl_cut, %d in each half.' % len(SELECTS))
    out += coverage_lines(found)
    return '\n'.join(out) + '\n'


def cuts_set(folder):
    config = SETS['cuts']
    image, nodes, pool, lists, keys = build_cuts(config)
    results = [classify(image, key) for key in keys]
    found = cut_coverage(image, keys)
    os.makedirs(folder, exist_ok=True)
    write_updates(os.path.join(folder, 'updates.hex'), image.updates())
    write_keys(os.path.join(folder, 'keys.hex'), keys, results)
    with open(os.path.join(folder, 'rules.txt'), 'w') as out:
        out.write('# Generated by %s. Set cuts, %d catch-all rules, no ACL.\n' % (
            COMMAND, len(pool)))
        out.write('# Comment: rule stage and address of the word.\n')
        out.write('# index SA                 DA                 SP          DP          '
                  'prot action comment\n')
        for rule in sorted(pool.values(), key=lambda r: r.index):
            out.write(rule.text().rstrip() + '\n')
    with open(os.path.join(folder, 'stats.txt'), 'w') as out:
        out.write(cuts_stats(config, image, nodes, lists, keys, results, found))


# ----------------------------------------------------------------------------
# Directed set
# ----------------------------------------------------------------------------
# Node words of stages 2 to 5 are shared by the two flows, so each node serves
# one half of each flow. Every written tree word sits at an even-parity
# address, so a single wrong index bit always reads a zero word and the key
# misses where it should hit.

FLOW_NODES = {0: (1, 2, 3, 4, 5), 1: (6, 5, 4, 3, 2)}
LEAF_STAGE = {0: 6, 1: 1}
FIELD_LSB = {'sa': 72, 'da': 40, 'sp': 24, 'dp': 8, 'pr': 0}
KEY_BITS = 104
DIT_BITS = (0xF << 100) | (0xF << 68)

# Off-by-one steps of a field's cut: name, count step, shift step
STEPS = (('count+1', 1, 0), ('count-1', -1, 0), ('shift+1', 0, 1), ('shift-1', 0, -1))

# Exact protocols of the late rules. Every value has an even number of ones,
# so a key one protocol bit away from a rule never matches another rule.
PROTOCOLS = (6, 17, 58, 89, 132)

EVEN = [a for a in range(DEPTH) if popcount(a) % 2 == 0]


def field_bits(packed, field):
    return (packed >> FIELD_LSB[field]) & ((1 << WIDTH[field]) - 1)


def zero_selects():
    """Stuck-at-1 select bits per index value, for the index bits that are 0"""
    per_bit = [0] * INDEX_BITS
    for n, (field, i, b) in enumerate(SELECTS):
        per_bit[i] |= 1 << (n + len(SELECTS))
    table = []
    for index in range(DEPTH):
        bits = 0
        for i in range(INDEX_BITS):
            if not (index >> i) & 1:
                bits |= per_bit[i]
        table.append(bits)
    return table


ZERO_SELECTS = zero_selects()


def node_steps(cuts, field):
    """Steps of a field's cut that can move the index"""
    shift, count, offset = cuts[field]
    if not count:
        return []
    inside = shift + count < WIDTH[field]
    found = []
    for name, count_step, shift_step in STEPS:
        if name == 'count+1' and not (inside and offset + count < INDEX_BITS
                                      and count < WINDOW):
            continue
        if name == 'shift+1' and not inside:
            continue
        if name == 'shift-1' and not shift:
            continue
        found.append((name, count_step, shift_step))
    return found


class Node:
    def __init__(self, stage, addr, cuts):
        self.stage = stage
        self.addr = addr
        self.cuts = cuts
        self.word = node_pack(0, 0, cuts)
        self.dit = None
        self.runs = []
        self.mask = 0
        for field, (shift, count, offset) in cuts.items():
            self.runs.append((FIELD_LSB[field] + shift, count, offset))
            self.mask |= ((1 << count) - 1) << (FIELD_LSB[field] + shift)

        # Window bits and the selects that they drive
        self.windows = []
        for field in FIELDS:
            shift, count, offset = cuts.get(field, (0, 0, 0))
            for b in range(WINDOW):
                if shift + b >= WIDTH[field]:
                    break
                active = 0
                inactive = 0
                for i in range(b, INDEX_BITS):
                    n = SELECT_BIT[(field, i, b)]
                    if b < count and offset == i - b:
                        active |= 1 << n
                    else:
                        inactive |= 1 << (n + len(SELECTS))
                self.windows.append((FIELD_LSB[field] + shift + b, active, inactive))

        self.steps = [(field,) + step for field in cuts for step in node_steps(cuts, field)]

        # Flank bits: just below and just above each cut run
        self.flanks = 0
        for field, (shift, count, offset) in cuts.items():
            if shift:
                self.flanks |= 1 << (FIELD_LSB[field] + shift - 1)
            if shift + count < WIDTH[field]:
                self.flanks |= 1 << (FIELD_LSB[field] + shift + count)

    def demand(self, index):
        value = 0
        for lsb, count, offset in self.runs:
            value |= ((index >> offset) & ((1 << count) - 1)) << lsb
        return value

    def selects(self, packed, index):
        seen = 0
        ones = 0
        for bit, active, inactive in self.windows:
            if (packed >> bit) & 1:
                seen |= active
                ones |= inactive
        return seen | (ones & ZERO_SELECTS[index])

    def moved(self, packed, field, count_step, shift_step):
        index = 0
        for name, (shift, count, offset) in self.cuts.items():
            if name == field:
                shift += shift_step
                count += count_step
            index |= ((field_bits(packed, name) >> shift) & ((1 << count) - 1)) << offset
        return index & 0xFF


# Node layouts
# One layout for each field and offset whose run must end at index bit 7, and
# five that pair a run of 7 from bit 0 with a run of 1 at bit 7. Together they
# make all 175 selects of a half active. The low bits are split at random.

def low_runs(rng, field, bits):
    others = [f for f in FIELDS if f != field]
    parts = rng.randint(1, min(len(others), bits))
    edges = sorted(rng.sample(range(1, bits), parts - 1))
    edges = [0] + edges + [bits]
    fields = rng.sample(others, parts)
    return [(f, edges[n], edges[n + 1] - edges[n]) for n, f in enumerate(fields)]


def stage_layouts(rng, extra):
    found = []
    for offset in range(1, INDEX_BITS - 1):
        for field in FIELDS:
            found.append(low_runs(rng, field, offset) + [(field, offset, INDEX_BITS - offset)])
    partners = list(FIELDS)
    while any(f == g for f, g in zip(FIELDS, partners)):
        rng.shuffle(partners)
    for field, partner in zip(FIELDS, partners):
        found.append([(field, 0, WINDOW), (partner, WINDOW, 1)])
    for _ in range(extra):
        top = rng.choice(FIELDS)
        offset = rng.randint(1, WINDOW)
        found.append(low_runs(rng, top, offset) + [(top, offset, INDEX_BITS - offset)])
    rng.shuffle(found)
    return found


def spread_shifts(rng, layouts, root):
    """Shifts of each field spread over the field. Roots keep SA and DA below bit 28."""
    runs = {}
    for n, layout in enumerate(layouts):
        for field, _, count in layout:
            runs.setdefault(field, []).append((n, count))
    shifts = {}
    for field in FIELDS:
        found = runs.get(field, [])
        steps = list(range(len(found)))
        rng.shuffle(steps)
        for step, (n, count) in zip(steps, found):
            top = WIDTH[field] - count
            if root and field in ('sa', 'da'):
                top = 27 - count
            shifts[(n, field)] = top if len(found) == 1 else (step * top) // (len(found) - 1)
    return shifts


# Late rules
# Lists of five rules in the last five rule stages, one list per address from
# 4 up. Across its 32 lists each late stage holds an SA and a DA prefix ending
# at every bit, SP and DP ranges whose bounds differ in one bit, and an exact
# protocol. A list's rules have different protocols, so a key matches at most
# one of them.

def late_stages():
    last = pcl_model.RULE_STAGES
    return list(range(last - 4, last + 1))


def late_positions(stage_number, m):
    """Last SA and DA mask bits and the SP and DP bound bits of a late rule"""
    return ((m + 7 * stage_number) % 32, (5 * m + 3 * stage_number + 11) % 32,
            (m + 3 * stage_number) % 16, (3 * m + stage_number + 5) % 16)


def late_rule(rng, stage_number, m, entry):
    sa_last, da_last, sp_bit, dp_bit = late_positions(stage_number, m)
    nibbles = ((entry >> 4) << 28, (entry & 15) << 28)

    def prefix(last, nibble):
        mask = prefix_mask(32 - last)
        return (((rng.getrandbits(32) & 0x0FFFFFFF) | nibble) & mask, mask)

    def bound(bit):
        low = rng.getrandbits(16) & ~(1 << bit)
        return (low, low | (1 << bit))

    stage = late_stages()[stage_number]
    rule = Rule(0x400 + 8 * m + stage_number, 0xA000 | (stage_number << 8) | m,
                prefix(sa_last, nibbles[0]), prefix(da_last, nibbles[1]),
                bound(sp_bit), bound(dp_bit),
                (PROTOCOLS[(m + stage_number) % len(PROTOCOLS)], 0xFF),
                comment='R%d[%02x]' % (stage, 4 + m))
    rule.last = (sa_last, da_last, sp_bit, dp_bit)
    return rule


def outside_bit(field, value):
    """Lowest port bit whose flip takes value out of the range"""
    lo, hi = field
    return next(k for k in range(16) if not lo <= value ^ (1 << k) <= hi)


def late_keys(rng, rule, entry, kind):
    """Two keys inside the rule and three one bit outside it"""
    sa_last, da_last, sp_bit, dp_bit = rule.last
    sa = (rng.getrandbits(32) & ~rule.sa[1]) | rule.sa[0]
    da = (rng.getrandbits(32) & ~rule.da[1]) | rule.da[0]
    sa = (sa & 0x0FFFFFFF) | ((entry >> 4) << 28)
    da = (da & 0x0FFFFFFF) | ((entry & 15) << 28)
    low_sa = ~rule.sa[1] & 0x0FFFFFFF
    low_da = ~rule.da[1] & 0x0FFFFFFF
    first = (sa, da, rule.sp[0], rule.dp[1], rule.pr[0])
    second = (sa ^ low_sa, da ^ low_da, rule.sp[1], rule.dp[0], rule.pr[0])
    keys = [first, second,
            (sa ^ (1 << sa_last),) + first[1:],
            second[:1] + (second[1] ^ (1 << da_last),) + second[2:]]
    if kind == 0:
        keys.append(second[:2] + (second[2] ^ (1 << outside_bit(rule.sp, second[2])),)
                    + second[3:])
    elif kind == 1:
        keys.append(first[:3] + (first[3] ^ (1 << outside_bit(rule.dp, first[3])),)
                    + first[4:])
    else:
        keys.append(first[:4] + (first[4] ^ (1 << (rule.index % 8)),))
    return keys


def top_flips(m):
    """DIT address bits flipped by the keys one bit outside the rules of list m"""
    flips = []
    for stage_number in range(5):
        sa_last, da_last, _, _ = late_positions(stage_number, m)
        if sa_last >= 28:
            flips.append(1 << (sa_last - 28 + 4))
        if da_last >= 28:
            flips.append(1 << (da_last - 28))
    return sorted(set(flips))


# ----------------------------------------------------------------------------
# Directed set: images
# ----------------------------------------------------------------------------

class DirectedTree:
    def __init__(self, rng, config):
        self.stages = {}
        self.leaves = {}
        for stage in range(1, TREE_STAGES + 1):
            root = stage in (1, TREE_STAGES)
            layouts = stage_layouts(rng, config['nodes'] - 35)
            shifts = spread_shifts(rng, layouts, root)
            if root:
                self.leaves[stage] = [0, 255] + sorted(rng.sample(EVEN[1:-1], config['leaves']))
                spare = [a for a in EVEN if a not in self.leaves[stage]]
                addresses = rng.sample(spare, len(layouts))
            else:
                addresses = [0, 255] + rng.sample(EVEN[1:-1], len(layouts) - 2)
            nodes = {}
            for n, (layout, addr) in enumerate(zip(layouts, addresses)):
                cuts = {field: (shifts[(n, field)], count, offset)
                        for field, offset, count in layout}
                nodes[addr] = Node(stage, addr, cuts)
            self.stages[stage] = nodes
        self.written = {stage: set(self.stages[stage]) | set(self.leaves.get(stage, ()))
                        for stage in self.stages}

    def roots(self, flow):
        return self.stages[FLOW_NODES[flow][0]]

    def targets(self, flow, position):
        if position < len(FLOW_NODES[flow]) - 1:
            return sorted(self.stages[FLOW_NODES[flow][position + 1]])
        return self.leaves[LEAF_STAGE[flow]]

    def next_written(self, flow, position):
        if position < len(FLOW_NODES[flow]) - 1:
            return self.written[FLOW_NODES[flow][position + 1]]
        return self.written[LEAF_STAGE[flow]]


def allocate_dit(rng, tree, lists):
    """List entries with the neighbours their outside keys need, then roots"""
    free = list(range(DEPTH))
    entries = {}
    for m in range(lists):
        flips = top_flips(m)
        choices = [e for e in free if all(e ^ flip in free for flip in flips)]
        entry = rng.choice(choices)
        entries[m] = (entry, [entry ^ flip for flip in flips])
        for used in [entry] + entries[m][1]:
            free.remove(used)
    for flow in (0, 1):
        for addr in sorted(tree.roots(flow)):
            entry = rng.choice(free)
            free.remove(entry)
            tree.roots(flow)[addr].dit = entry
    return entries


# ----------------------------------------------------------------------------
# Directed set: tree keys
# ----------------------------------------------------------------------------
# Greedy cover. Each pass takes the first element not yet seen, builds a few
# keys whose path reads the node it needs with the index bits it needs, and
# keeps the key that sees the most new elements. A path is built outwards from
# that node, and every other node on it takes a zero, all-ones or mixed index
# with its flank bits set to match, where the cut bits already fixed allow.

class Cover:
    def __init__(self, tree):
        self.selects = {half: 0 for half in HALVES}
        self.steps = set()
        self.words = set()
        self.order = []
        for half in HALVES:
            stage, flow = half
            for n in range(2 * len(SELECTS)):
                self.order.append(('select', half, n))
            for addr, node in sorted(tree.stages[stage].items()):
                for field, name, _, _ in node.steps:
                    self.order.append(('step', half, addr, field, name))
        for flow in (0, 1):
            for addr in tree.leaves[LEAF_STAGE[flow]]:
                self.order.append(('word', LEAF_STAGE[flow], addr))

    def seen(self, element):
        if element[0] == 'select':
            return bool((self.selects[element[1]] >> element[2]) & 1)
        if element[0] == 'step':
            return element[1:] in self.steps
        return element[1:] in self.words

    def gain(self, found):
        selects, steps, words = found
        total = sum(count_ones(bits & ~self.selects[half]) for half, bits in selects.items())
        return total + len(steps - self.steps) + len(words - self.words)

    def add(self, found):
        selects, steps, words = found
        for half, bits in selects.items():
            self.selects[half] |= bits
        self.steps |= steps
        self.words |= words


def contains(found, element):
    selects, steps, words = found
    if element[0] == 'select':
        return bool((selects.get(element[1], 0) >> element[2]) & 1)
    if element[0] == 'step':
        return element[1:] in steps
    return element[1:] in words


def path_cover(image, tree, flow, path, indices, leaf, packed):
    selects = {}
    steps = set()
    words = {(LEAF_STAGE[flow], leaf)}
    key = pcl_model.key_unpack(packed)
    result = None
    for position, node in enumerate(path):
        half = (node.stage, flow)
        index = indices[position]
        selects[half] = node.selects(packed, index)
        words.add((node.stage, node.addr))
        written = tree.next_written(flow, position)
        for field, name, count_step, shift_step in node.steps:
            moved = node.moved(packed, field, count_step, shift_step)
            if moved == index:
                continue
            if moved in written:
                if result is None:
                    result = classify(image, key)
                fault = pcl_model.NodeFault(node.stage, flow, node.addr, field, count_step,
                                            shift_step)
                if classify(image, key, fault=fault) == result:
                    continue
            steps.add((half, node.addr, field, name))
    return selects, steps, words


def goal(tree, element, rng):
    """Node, position, index bits and key bits that an element needs"""
    kind = element[0]
    if kind == 'word':
        _, stage, addr = element
        flow = 0 if stage == LEAF_STAGE[0] else 1
        position = len(FLOW_NODES[flow]) - 1
        node = rng.choice(sorted(tree.stages[FLOW_NODES[flow][position]].items()))[1]
        return flow, position, node, addr, ~addr & 0xFF, 0, 0
    half = element[1]
    stage, flow = half
    position = FLOW_NODES[flow].index(stage)
    nodes = [node for _, node in sorted(tree.stages[stage].items())]
    if kind == 'step':
        _, _, addr, field, name = element
        node = tree.stages[stage][addr]
        shift, count, offset = node.cuts[field]
        below = 1 << (FIELD_LSB[field] + shift - 1) if shift else 0
        above = 1 << (FIELD_LSB[field] + shift + count) if shift + count < WIDTH[field] else 0
        if name == 'count+1':
            return flow, position, node, 0, 1 << (offset + count), above, above
        if name == 'shift-1':
            return flow, position, node, 0, 1 << offset, below, below
        return flow, position, node, 1 << (offset + count - 1), 0, above, 0

    field, i, b = SELECTS[element[2] % len(SELECTS)]
    if element[2] < len(SELECTS):
        nodes = [node for node in nodes if field in node.cuts
                 and node.cuts[field][1] > b and node.cuts[field][2] == i - b]
        node = rng.choice(nodes)
        return flow, position, node, 1 << i, 0, 0, 0
    choices = []
    for node in nodes:
        shift, count, offset = node.cuts.get(field, (0, 0, 0))
        if b < count and offset == i - b:
            continue
        if b < count:
            choices.append((node, 1 << (offset + b), 0))
        elif shift + b < WIDTH[field]:
            choices.append((node, 0, 1 << (FIELD_LSB[field] + shift + b)))
    if not choices:
        return None
    node, must, bit = rng.choice(choices)
    return flow, position, node, must, 1 << i, bit, bit


def build_path(tree, rng, flow, position, node, must_one, must_zero, mask, value):
    """Nodes, indices, leaf and packed key of a path through node, or None"""
    order = FLOW_NODES[flow]
    path = [None] * len(order)
    indices = [None] * len(order)
    roles = {}
    path[position] = node

    def fits(demand, cut):
        return not ((value ^ demand) & mask & cut)

    if position == 0:
        top = ((node.dit >> 4) << 100) | ((node.dit & 15) << 68)
        if not fits(top, DIT_BITS):
            return None
        mask |= DIT_BITS
        value |= top

    # Anchor and the nodes after it
    for p in range(position, len(order)):
        here = path[p]
        options = [x for x in tree.targets(flow, p) if fits(here.demand(x), here.mask)]
        if p == position:
            options = [x for x in options if x & must_one == must_one and not x & must_zero]
            role = None
        else:
            role = rng.choice(('zero', 'ones', 'mixed'))
            wanted = {'zero': 0, 'ones': 255}.get(role)
            if wanted in options:
                options = [wanted]
            else:
                role = 'mixed'
        if not options:
            return None
        index = rng.choice(options)
        indices[p] = index
        roles[p] = role
        mask |= here.mask
        value |= here.demand(index)
        if p + 1 < len(order):
            path[p + 1] = tree.stages[order[p + 1]][index]

    # Nodes before it, chosen where their cut can give the next address
    for p in range(position - 1, -1, -1):
        index = path[p + 1].addr
        options = []
        for _, candidate in sorted(tree.stages[order[p]].items()):
            demand = candidate.demand(index)
            if not fits(demand, candidate.mask):
                continue
            if p == 0:
                top = ((candidate.dit >> 4) << 100) | ((candidate.dit & 15) << 68)
                if not fits(top, DIT_BITS) or not fits(demand | top, candidate.mask | DIT_BITS):
                    continue
            options.append(candidate)
        if not options:
            return None
        chosen = rng.choice(options)
        path[p] = chosen
        indices[p] = index
        roles[p] = 'mixed'
        mask |= chosen.mask
        value |= chosen.demand(index)
        if p == 0:
            mask |= DIT_BITS
            value = (value & ~DIT_BITS) | ((chosen.dit >> 4) << 100) | ((chosen.dit & 15) << 68)

    # Flank bits after the role of each node
    for p, role in roles.items():
        if role in ('zero', 'ones'):
            flanks = path[p].flanks & ~mask
            mask |= flanks
            if role == 'zero':
                value |= flanks
    packed = (rng.getrandbits(KEY_BITS) & ~mask) | value
    return path, indices, indices[-1], packed


def tree_keys(rng, image, tree, config):
    cover = Cover(tree)
    chosen = []
    for element in cover.order:
        if cover.seen(element):
            continue
        best = None
        builds = 0
        for _ in range(8 * config['tries']):
            if builds == config['tries']:
                break
            wanted = goal(tree, element, rng)
            if wanted is None:
                continue
            flow, position, node, must_one, must_zero, mask, value = wanted
            built = build_path(tree, rng, flow, position, node, must_one, must_zero, mask, value)
            if built is None:
                continue
            builds += 1
            path, indices, leaf, packed = built
            found = path_cover(image, tree, flow, path, indices, leaf, packed)
            gain = cover.gain(found)
            if contains(found, element) and (best is None or gain > best[0]):
                best = (gain, found, flow, path, indices, packed)
        if best is None:
            continue
        gain, found, flow, path, indices, packed = best
        cover.add(found)
        chosen.append((flow, path, indices, packed))
    missed = [element for element in cover.order if not cover.seen(element)]
    return chosen, missed


# ----------------------------------------------------------------------------
# Directed set: grading by fault injection
# ----------------------------------------------------------------------------
# Every figure comes from classify() with one fault hook of the model. A
# fault is tried only on keys whose index or match it can change, and is
# counted once some key's result changes.

def first_change(image, fault, candidates):
    return any(classify(image, key, fault=fault) != result for key, result in candidates)


def grade_tree(image, keys):
    visits = {half: [] for half in HALVES}
    for key in keys:
        trace = {}
        result = classify(image, key, trace)
        for stage, addr in trace['reads']:
            word = image.tree[stage - 1][addr]
            half = (stage, trace['flow'])
            if (word >> 11) & 1 and half in visits:
                visits[half].append((key, result, addr, word))

    graded = {}
    for half, seen in visits.items():
        stage, flow = half
        selects = {}
        counts = {}
        steps = {}
        for key, result, addr, word in seen:
            cuts = node_cuts(word)
            index = (word & 0xFF) | pcl_model.node_index(word, key)
            for field, (shift, count, offset) in cuts.items():
                value = pcl_model.key_field(key, field)
                window = (value >> shift) & ((1 << WINDOW) - 1)
                for b in range(WINDOW):
                    if not (window >> b) & 1:
                        continue
                    for i in range(b, INDEX_BITS):
                        if count > b and offset == i - b:
                            selects.setdefault((field, i, b, 0), []).append((key, result))
                        elif not (index >> i) & 1:
                            selects.setdefault((field, i, b, 1), []).append((key, result))

                # Count bits and node steps move this field's run only
                run = ((value >> shift) & ((1 << count) - 1)) << offset
                for bit in range(3):
                    for forced in (0, 1):
                        other = (count & ~(1 << bit)) | (forced << bit)
                        moved = ((value >> shift) & ((1 << other) - 1)) << offset
                        if other != count and (moved ^ run) & 0xFF:
                            counts.setdefault((field, bit, forced), []).append((key, result))
                for name, count_step, shift_step in node_steps(cuts, field):
                    moved = ((value >> (shift + shift_step))
                             & ((1 << (count + count_step)) - 1)) << offset
                    where = (addr, field, name)
                    steps.setdefault(where, [])
                    if (moved ^ run) & 0xFF:
                        steps[where].append((key, result))

        figures = dict(nodes=len(set(addr for _, _, addr, _ in seen)), keys=len(seen),
                       clear=set(), set=set(), counts=set(), steps=set(), step_total=len(steps))
        for (field, i, b, value), candidates in sorted(selects.items()):
            fault = pcl_model.SelectFault(stage, flow, field, i, b, value)
            if first_change(image, fault, candidates):
                figures['set' if value else 'clear'].add((field, i, b))
        for (field, bit, value), candidates in sorted(counts.items()):
            fault = pcl_model.CountFault(stage, flow, field, bit, value)
            if first_change(image, fault, candidates):
                figures['counts'].add((field, bit, value))
        for (addr, field, name), candidates in sorted(steps.items()):
            _, count_step, shift_step = next(s for s in STEPS if s[0] == name)
            fault = pcl_model.NodeFault(stage, flow, addr, field, count_step, shift_step)
            if first_change(image, fault, candidates):
                figures['steps'].add((addr, field, name))
        graded[half] = figures
    return graded


def flip_bits(rule, key):
    """Packed key bits whose flip changes whether the rule matches"""
    failing = []
    for field in FIELDS:
        value = pcl_model.key_field(key, field)
        if field in pcl_model.TERNARY:
            wanted, mask = rule.field(field)
            passes = not (value ^ wanted) & mask
        else:
            lo, hi = rule.field(field)
            passes = lo <= value <= hi
        if not passes:
            failing.append(field)
    if not rule.valid or len(failing) > 1:
        return 0
    bits = 0
    for field in failing or FIELDS:
        value = pcl_model.key_field(key, field)
        for k in range(WIDTH[field]):
            other = value ^ (1 << k)
            if field in pcl_model.TERNARY:
                wanted, mask = rule.field(field)
                passes = not (other ^ wanted) & mask
            else:
                lo, hi = rule.field(field)
                passes = lo <= other <= hi
            if passes == (not failing):
                continue
            bits |= 1 << (FIELD_LSB[field] + k)
    return bits


def grade_rules(image, keys):
    """Key bits stuck in the match of each late stage, alone and from there on"""
    stages = late_stages()
    reach = {stage: [] for stage in stages}
    for key in keys:
        trace = {}
        result = classify(image, key, trace)
        ptr = ptr_unpack(trace['leaf'])
        if ptr['node']:
            continue
        flips = {}
        for stage in stages:
            if ptr['first'] < stage <= ptr['first'] + ptr['count']:
                rule = rule_unpack(image.rules[stage - 1][ptr['addr']])
                flips[stage] = flip_bits(rule, key)
        for stage in flips:
            later = 0
            for other in flips:
                if other >= stage:
                    later |= flips[other]
            reach[stage].append((key, result, key_pack(key), flips[stage], later))

    # A stuck bit can only matter where flipping it changes some match
    graded = {}
    for stage in stages:
        figures = {'match': set(), 'slot': set(), 'keys': len(reach[stage])}
        for bit in range(KEY_BITS):
            for value in (0, 1):
                for name, last, column in (('match', stage, 3), ('slot', stages[-1], 4)):
                    candidates = [(visit[0], visit[1]) for visit in reach[stage]
                                  if (visit[2] >> bit) & 1 != value and (visit[column] >> bit) & 1]
                    fault = pcl_model.KeyBitFault(stage, bit, value, last)
                    if first_change(image, fault, candidates):
                        figures[name].add((bit, value))
        graded[stage] = figures
    return graded


# ----------------------------------------------------------------------------
# Directed set: unused fields
# ----------------------------------------------------------------------------
# Words that set fields which the image builder always leaves zero, loaded
# over the directed image after its keys. The format check rejects them, so
# they have files of their own. A field without a cut still adds nothing to
# the index, and a node pointer that no tree stage reads is still an empty
# list.

UNUSED_TRIES = 40
PARKED_KEYS = 3

# Parked pointers: flow, dist and catch-all address
PARKED = ((0, 6, 0), (0, 7, 1), (1, 6, 2), (1, 7, 3))


class UnusedField:
    def __init__(self, stage, addr, field, shift, offset):
        self.stage = stage
        self.addr = addr
        self.field = field
        self.shift = shift
        self.offset = offset
        self.bit = FIELD_LSB[field] + shift


def unused_layout(rng, tree):
    """Every field at every offset without a cut, in some node of each stage"""
    found = []
    nodes = {}
    for stage, stage_nodes in sorted(tree.stages.items()):
        root = stage in (1, TREE_STAGES)
        wanted = {field: list(range(INDEX_BITS)) for field in FIELDS}
        for offsets in wanted.values():
            rng.shuffle(offsets)
        order = sorted(stage_nodes.items())
        rng.shuffle(order)
        order.sort(key=lambda item: -sum(1 for f in FIELDS if f not in item[1].cuts))
        for addr, node in order:
            cuts = dict(node.cuts)
            for field in FIELDS:
                if field in node.cuts or not wanted[field]:
                    continue
                top = 28 if root and field in ('sa', 'da') else WIDTH[field]
                shift = rng.randrange(top)
                offset = wanted[field].pop()
                cuts[field] = (shift, 0, offset)
                found.append(UnusedField(stage, addr, field, shift, offset))
            if len(cuts) > len(node.cuts):
                nodes[(stage, addr)] = Node(stage, addr, cuts)
                nodes[(stage, addr)].dit = node.dit
        left = [(field, offsets) for field, offsets in wanted.items() if offsets]
        if left:
            raise SystemExit('directed: T%d has no free field for %s' % (stage, left))
    return found, nodes


def unused_faults(image, path, flow, key, result, fields):
    """Unused fields on the path whose count raised to 1 changes the result"""
    reached = set()
    for node in path:
        for unused in fields.get((node.stage, node.addr), ()):
            fault = pcl_model.NodeFault(node.stage, flow, node.addr, unused.field, count_step=1)
            if classify(image, key, fault=fault) != result:
                reached.add(((node.stage, flow), unused.addr, unused.field))
    return reached


def unused_keys(rng, image, tree, found):
    fields = {}
    for unused in found:
        fields.setdefault((unused.stage, unused.addr), []).append(unused)
    elements = [((unused.stage, flow), unused.addr, unused.field)
                for unused in found for flow in (0, 1) if unused.stage in FLOW_NODES[flow]]
    where = {(unused.stage, unused.addr, unused.field): unused for unused in found}
    seen = set()
    keys = []
    for element in elements:
        if element in seen:
            continue
        (stage, flow), addr, field = element
        unused = where[(stage, addr, field)]
        node = tree.stages[stage][addr]
        position = FLOW_NODES[flow].index(stage)
        for _ in range(UNUSED_TRIES):
            built = build_path(tree, rng, flow, position, node, 0, 1 << unused.offset,
                               1 << unused.bit, 1 << unused.bit)
            if built is None:
                continue
            path, indices, leaf, packed = built
            key = pcl_model.key_unpack(packed)
            trace = {}
            result = classify(image, key, trace)
            want = [(n.stage, n.addr) for n in path] + [(LEAF_STAGE[flow], leaf)]
            if not result[0] or trace['reads'] != want:
                continue
            reached = unused_faults(image, path, flow, key, result, fields)
            if element in reached:
                seen |= reached
                keys.append(key)
                break
    missed = [element for element in elements if element not in seen]
    return keys, seen, missed


def parked_pointers(rng, image):
    """Node pointers in free DIT entries with a dist that outlasts the tree"""
    free = [entry for entry in range(DEPTH) if not image.dit[entry]]
    lines = []
    keys = []
    for flow, dist, addr in PARKED:
        entry = free.pop(rng.randrange(len(free)))
        ptr = ptr_pack(addr, dist, 1, first=0, count=pcl_model.RULE_STAGES)
        lines.append((TARGET_DIT, entry, dit_pack(ptr, flow)))
        for _ in range(PARKED_KEYS):
            packed = rng.getrandbits(KEY_BITS) & ~DIT_BITS
            packed |= ((entry >> 4) << 100) | ((entry & 15) << 68)
            keys.append(pcl_model.key_unpack(packed))
    return lines, keys


def build_unused(rng, image, tree):
    found, nodes = unused_layout(rng, tree)
    view = copy.copy(tree)
    view.stages = {stage: dict(stage_nodes) for stage, stage_nodes in tree.stages.items()}
    extra = image.copy()
    lines = []
    for (stage, addr), node in sorted(nodes.items()):
        view.stages[stage][addr] = node
        lines.append((target_tree(stage), addr, node.word))
        extra.write(target_tree(stage), addr, node.word)
    keys, seen, missed = unused_keys(rng, extra, view, found)
    if missed:
        raise SystemExit('directed: no key for unused fields %s' % missed[:4])

    # A node pointer whose node bit is lost would read a catch-all rule
    parked_lines, parked = parked_pointers(rng, extra)
    for target, addr, data in parked_lines:
        extra.write(target, addr, data)
    cleared = extra.copy()
    for _, entry, data in parked_lines:
        cleared.dit[entry] = data & ~ptr_pack(dist=7, node=1)
    for key in parked:
        if classify(extra, key)[0] or not classify(cleared, key)[0]:
            raise SystemExit('directed: parked pointer key %s' % (key,))

    # Only the unused fields may break the format rules
    allowed = ('shift/offset set without count', 'node pointer with first/count set',
               'beyond the tree')
    errors = [e for e in pcl_model.check_formats(extra) if not any(a in e for a in allowed)]
    if errors:
        raise SystemExit('directed: unused-field words %s' % errors[:4])

    keys += parked
    rng.shuffle(keys)
    figures = dict(fields=found, seen=seen, parked=parked_lines, parked_keys=len(parked))
    return extra, lines + parked_lines, keys, figures


def unused_lines(figures, keys):
    out = ['Unused fields, loaded after the keys above from updates_unused.hex. A field']
    out.append('without a cut carries a shift and an offset. A field and offset pair is')
    out.append('reached when raising that field\'s count to 1 changes the result of a key.')
    out.append('Half   Pairs  Reached')
    for half in HALVES:
        stage = half[0]
        pairs = set((u.field, u.offset) for u in figures['fields'] if u.stage == stage)
        reached = set((u.field, u.offset) for u in figures['fields'] if u.stage == stage
                      and (half, u.addr, u.field) in figures['seen'])
        out.append('%-5s  %5d  %3d/%d' % (half_name(half), len(pairs), len(reached),
                                          len(FIELDS) * INDEX_BITS))
    out.append('Node words written   %d' % len(set((u.stage, u.addr) for u in figures['fields'])))
    out.append('Parked node pointers %d DIT entries (flow, dist): %s' % (
        len(figures['parked']), ', '.join('%d %d' % (flow, dist) for flow, dist, _ in PARKED)))
    out.append('Parked pointer keys  %d, all miss, all hit with the node bit cleared' %
               figures['parked_keys'])
    out.append('Keys                 %d' % len(keys))
    return out


# ----------------------------------------------------------------------------
# Directed set: build and files
# ----------------------------------------------------------------------------

def build_directed(config):
    rng = random.Random(config['seed'])
    tree = DirectedTree(rng, config)
    entries = allocate_dit(rng, tree, config['lists'])
    stages = late_stages()
    image = Image()

    # Catch-all lists behind the leaves, each leaf of a stage with its own list
    pool = rule_pool()
    for (stage, addr), rule in pool.items():
        image.write(target_rule(stage), addr, rule_pack(rule))
    lists = rule_lists()
    for stage, addresses in sorted(tree.leaves.items()):
        shift = 0 if stage == LEAF_STAGE[0] else len(lists) - len(addresses)
        for n, addr in enumerate(addresses):
            image.write(target_tree(stage), addr, lists[(n + shift) % len(lists)][0])

    # Nodes and their roots
    for stage, nodes in sorted(tree.stages.items()):
        for addr, node in sorted(nodes.items()):
            image.write(target_tree(stage), addr, node.word)
    for flow in (0, 1):
        for addr, node in sorted(tree.roots(flow).items()):
            image.write(TARGET_DIT, node.dit, dit_pack(ptr_pack(addr, 0, 1), flow))

    # Late lists, straight from the DIT in both flows
    late = {}
    for m in range(config['lists']):
        entry, neighbours = entries[m]
        ptr = ptr_pack(4 + m, first=stages[0] - 1, count=len(stages))
        for used in [entry] + neighbours:
            image.write(TARGET_DIT, used, dit_pack(ptr, m & 1))
        for number, stage in enumerate(stages):
            rule = late_rule(rng, number, m, entry)
            image.write(target_rule(stage), 4 + m, rule_pack(rule))
            late[(stage, 4 + m)] = rule

    # Tree keys, each checked to read the path it was built for
    chosen, missed = tree_keys(rng, image, tree, config)
    keys = []
    for flow, path, indices, packed in chosen:
        key = pcl_model.key_unpack(packed)
        trace = {}
        hit = classify(image, key, trace)[0]
        want = [(node.stage, node.addr) for node in path] + [(LEAF_STAGE[flow], indices[-1])]
        if not hit or trace['reads'] != want:
            raise SystemExit('directed: key %s reads %s, not %s' % (key, trace['reads'], want))
        keys.append(key)
    tree_count = len(keys)

    # Late keys, inside and one bit outside each rule
    for m in range(config['lists']):
        entry = entries[m][0]
        for number, stage in enumerate(stages):
            keys += late_keys(rng, late[(stage, 4 + m)], entry, (m + number) % 3)
    rng.shuffle(keys)
    return image, tree, entries, pool, late, keys, tree_count, missed


def directed_stats(config, image, tree, entries, late, keys, tree_count, missed, graded,
                   rules_graded):
    lines = image.updates()
    flows = {'forward': 0, 'inverted': 0, 'direct': 0}
    hits = 0
    for key in keys:
        trace = {}
        hits += classify(image, key, trace)[0]
        flows[flow_name(trace)] += 1
    out = ['# Generated by %s. Set directed.' % COMMAND, '']
    out.append('Directed set for the cut selects of every stage half and the key bits of')
    out.append('the late rule stages. The images are written by the model and the expected')
    out.append('results come from the bit-exact image lookup (classify). Every figure below')
    out.append('is found by injecting the fault into the model and looking the keys up.')
    out.append('')
    out.append('Rule stages          %d (%s)' % (pcl_model.RULE_STAGES,
                                                 pcl_model.RULE_STAGES_SOURCE))
    out.append('Seed                 %d' % config['seed'])
    out.append('Internal nodes       %d, %d in each tree stage' % (
        sum(len(nodes) for nodes in tree.stages.values()), config['nodes']))
    out.append('DIT entries used     %d (%d roots, %d late lists)' % (
        sum(1 for word in image.dit if word),
        sum(len(tree.roots(flow)) for flow in (0, 1)),
        sum(1 + len(entries[m][1]) for m in entries)))
    out.append('Update lines         %d (DIT %d, tree %d, rule %d)' % (
        len(lines), sum(1 for t, _, _ in lines if t == 0),
        sum(1 for t, _, _ in lines if 1 <= t <= TREE_STAGES),
        sum(1 for t, _, _ in lines if t >= 0x10)))
    out.append('')
    out.append('Tree stage words')
    out.append('Stage  Nodes  Leaves')
    for stage in range(1, TREE_STAGES + 1):
        words = [w for w in image.tree[stage - 1] if w]
        internal = sum(1 for w in words if (w >> 11) & 1)
        out.append('T%d     %5d  %6d' % (stage, internal, len(words) - internal))
    out.append('')
    out.append('Keys                 %d (%d hit, %d miss)' % (len(keys), hits, len(keys) - hits))
    out.append('Tree keys            %d' % tree_count)
    out.append('Late-list keys       %d' % (len(keys) - tree_count))
    out.append('Forward flow         %d' % flows['forward'])
    out.append('Inverted flow        %d' % flows['inverted'])
    out.append('DIT leaf, no node    %d' % flows['direct'])
    out.append('')
    out += directed_tree_lines(graded)
    out.append('')
    out += directed_rule_lines(rules_graded)
    if missed:
        out.append('')
        out.append('Cover elements with no key found by the generator')
        out += ['  %s' % (element,) for element in missed]
    return '\n'.join(out) + '\n'


def directed_tree_lines(graded):
    terms = len(SELECTS)
    out = ['Cut faults by stage half. A select is a (field, index bit, window bit) term of']
    out.append('pcl_cut, %d in each half. Count bits are the 3 bits of each field\'s count,' % terms)
    out.append('each stuck at 0 and at 1 (30). Steps are count or shift off by one in one')
    out.append('node word, out of those that can move the index.')
    out.append('Stage  Nodes  Keys  Stuck 0  Stuck 1  Count bits  Steps')
    for half in HALVES:
        figures = graded[half]
        out.append('%-5s  %5d  %4d  %3d/%d  %3d/%d  %6d/30  %d/%d' % (
            half_name(half), figures['nodes'], figures['keys'], len(figures['clear']), terms,
            len(figures['set']), terms, len(figures['counts']), len(figures['steps']),
            figures['step_total']))
    out.append('Selects reached      %d stuck at 0, %d stuck at 1, of %d' % (
        sum(len(graded[h]['clear']) for h in HALVES),
        sum(len(graded[h]['set']) for h in HALVES), terms * len(HALVES)))
    return out


def directed_rule_lines(graded):
    out = ['Key bits stuck in the late rule stages, of 104 bits at 0 and at 1 (208). The']
    out.append('match column has the fault in that stage\'s match only, the slot column in')
    out.append('its slot, which carries it on to the later stages.')
    out.append('Stage  Keys  Match    Slot')
    for stage, figures in sorted(graded.items()):
        out.append('R%-4d  %4d  %3d/208  %3d/208' % (stage, figures['keys'],
                                                     len(figures['match']),
                                                     len(figures['slot'])))
    return out


def directed_set(folder):
    config = SETS['directed']
    image, tree, entries, pool, late, keys, tree_count, missed = build_directed(config)
    results = [classify(image, key) for key in keys]
    graded = grade_tree(image, keys)
    rules_graded = grade_rules(image, keys)
    os.makedirs(folder, exist_ok=True)
    write_updates(os.path.join(folder, 'updates.hex'), image.updates())
    write_keys(os.path.join(folder, 'keys.hex'), keys, results)
    rules = list(pool.values()) + list(late.values())
    with open(os.path.join(folder, 'rules.txt'), 'w') as out:
        out.write('# Generated by %s. Set directed, %d rules, no ACL.\n' % (COMMAND, len(rules)))
        out.write('# Comment: rule stage and address of the word.\n')
        out.write('# index SA                 DA                 SP          DP          '
                  'prot action comment\n')
        for rule in sorted(rules, key=lambda r: r.index):
            out.write(rule.text().rstrip() + '\n')
    extra, lines, extra_keys, figures = build_unused(random.Random(config['seed'] + 1),
                                                     image, tree)
    write_updates(os.path.join(folder, 'updates_unused.hex'), lines)
    write_keys(os.path.join(folder, 'keys_unused.hex'), extra_keys,
               [classify(extra, key) for key in extra_keys])
    with open(os.path.join(folder, 'stats.txt'), 'w') as out:
        out.write(directed_stats(config, image, tree, entries, late, keys, tree_count, missed,
                                 graded, rules_graded))
        out.write('\n' + '\n'.join(unused_lines(figures, extra_keys)) + '\n')


def write_set(name, folder):
    if name == 'update':
        update_set(folder)
    elif name == 'directed':
        directed_set(folder)
    elif SETS[name].get('directed'):
        cuts_set(folder)
    else:
        plain_set(name, folder)



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--set', action='append', choices=sorted(SETS))
    parser.add_argument('--rule-stages', type=int,
                        help='N for a trial run in place of RULE_STAGES of rtl/pcl_pkg.sv')
    args = parser.parse_args()
    if args.rule_stages is not None:
        pcl_model.set_rule_stages(args.rule_stages)
    for name in args.set or ALL_SETS:
        folder = os.path.join(args.out, name)
        write_set(name, folder)
        print('%-9s written to %s' % (name, folder))


if __name__ == '__main__':
    main()
