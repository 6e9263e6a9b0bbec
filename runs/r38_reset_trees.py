"""Reset and scan-enable trees of a routed layout, read from its DEF.

Run r38 made the figures of the specification's sections Resets and
Estimate with this script:

    python3 runs/r38_reset_trees.py DEF PIN MASTER_PATTERN

For each instance whose master matches MASTER_PATTERN, the net on PIN is
followed up through buffers and inverters to the first other driver (a
cell's output or a block port). The script prints, for every such root that
reaches at least 20 pins, the pins it reaches, the buffers and inverters of
its tree and how many pins sit at each depth. It stops with an error on a
DEF without a COMPONENTS or NETS section, on a pin or a buffer input that no
net holds, on a net with no driver, and when no instance matches.
"""
import collections
import re
import sys

OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
REPEATER = re.compile(r'sg13g2_(buf|inv)_')


def section(text, name):
    match = re.search(r'\n%s \d+ ;(.*?)\nEND %s' % (name, name), text, re.S)
    if match is None:
        sys.exit('r38_reset_trees: no %s section' % name)
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    masters = {}
    for entry in section(text, 'COMPONENTS').split(';'):
        words = entry.split()
        if len(words) >= 3 and words[0] == '-':
            masters[words[1]] = words[2]
    pins = {}
    for entry in section(text, 'NETS').split(';'):
        entry = entry.strip()
        if entry.startswith('-'):
            head = entry.split('+')[0]
            pins[entry.split()[1]] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
    return masters, pins


def main(path, sink_pin, pattern):
    masters, nets = read_def(path)
    net_of = {}
    driver = {}
    for net, members in nets.items():
        for instance, pin in members:
            net_of[(instance, pin)] = net
            if instance == 'PIN' or pin in OUTPUT_PINS:
                driver[net] = (instance, pin)
    trees = collections.defaultdict(
        lambda: {'pins': 0, 'depths': collections.Counter(), 'cells': set()})
    sinks = 0
    for instance, master in sorted(masters.items()):
        if not re.fullmatch(pattern, master):
            continue
        sinks += 1
        net = net_of.get((instance, sink_pin))
        if net is None:
            sys.exit('r38_reset_trees: %s/%s is on no net' % (instance, sink_pin))
        chain = []
        while True:
            if net not in driver:
                sys.exit('r38_reset_trees: net %s has no driver' % net)
            cell, pin = driver[net]
            master = masters.get(cell, 'port')
            if not REPEATER.match(master):
                break
            chain.append(cell)
            net = net_of.get((cell, 'A'))
            if net is None:
                sys.exit('r38_reset_trees: %s/A is on no net' % cell)
        tree = trees['%s %s (%s), net %s' % (cell, pin, master, net)]
        tree['pins'] += 1
        tree['depths'][len(chain)] += 1
        tree['cells'].update(chain)
    if sinks == 0:
        sys.exit('r38_reset_trees: no instance of %s' % pattern)
    for root, tree in sorted(trees.items(), key=lambda item: -item[1]['pins']):
        if tree['pins'] < 20:
            continue
        kinds = collections.Counter(REPEATER.match(masters[c]).group(1)
                                    for c in tree['cells'])
        depths = ' '.join('%d:%d' % item for item in sorted(tree['depths'].items()))
        print('%s: %d pins, %d buffers and %d inverters, depth:pins %s'
              % (root, tree['pins'], kinds['buf'], kinds['inv'], depths))


if __name__ == '__main__':
    if len(sys.argv) != 4:
        sys.exit('usage: r38_reset_trees.py DEF PIN MASTER_PATTERN')
    main(*sys.argv[1:])
