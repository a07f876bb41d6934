"""Wire estimate against extraction: per-layer RC of the flow's estimate times each net's routed length per layer,
against the extracted SPEF, for the nets with the most extracted capacitance."""
import re
import sys
from collections import defaultdict

def routed_lengths(def_path, scale):
    lengths = {}
    net = None
    in_nets = False
    layer = None
    last = None
    with open(def_path) as f:
        for line in f:
            s = line.strip()
            if s.startswith('NETS '):
                in_nets = True
                continue
            if s.startswith('END NETS'):
                break
            if not in_nets:
                continue
            if s.startswith('- '):
                net = s.split()[1]
                lengths[net] = defaultdict(float)
                layer = None
                last = None
            tokens = s.replace('(', ' ( ').replace(')', ' ) ').split()
            i = 0
            while i < len(tokens):
                t = tokens[i]
                if t in ('ROUTED', 'NEW', 'FIXED', 'COVER'):
                    layer = tokens[i + 1]
                    last = None
                    i += 2
                    continue
                if t in ('RECT', 'VIRTUAL', 'MASK'):
                    # A patch or a virtual point: skip its group
                    if t == 'MASK':
                        i += 2
                        continue
                    j = tokens.index(')', i)
                    i = j + 1
                    continue
                if t == '(' and layer is not None:
                    j = tokens.index(')', i)
                    x, y = tokens[i + 1], tokens[i + 2]
                    if last is None:
                        point = (int(x), int(y))
                    else:
                        point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
                        lengths[net][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale
                    last = point
                    i = j + 1
                    continue
                if t == ';':
                    layer = None
                i += 1
    return lengths

def spef_totals(spef_path):
    names = {}
    caps = {}
    res = defaultdict(float)
    net = None
    section = None
    with open(spef_path) as f:
        for line in f:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                if line.startswith('*') and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace('\\', '')
                    continue
                elif line.strip():
                    section = None
            if line.startswith('*D_NET'):
                _, key, total = line.split()
                net = names.get(key, key)
                caps[net] = float(total)
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                section = None
            elif section == 'res' and line.strip():
                res[net] += float(line.split()[3])
    return caps, res

def main():
    def_path, spef_path, rc_path, count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    # Layer RC of the estimate, from its set_layer_rc lines: ohm/um and pF/um
    layer_rc = {}
    with open(rc_path) as f:
        for line in f:
            m = re.match(r'set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)', line)
            if m:
                layer_rc[m.group(1)] = (float(m.group(2)) * 1e3, float(m.group(3)))
    if not layer_rc:
        sys.exit(f"{rc_path}: no set_layer_rc lines")
    lengths = routed_lengths(def_path, 1000.0)
    caps, res = spef_totals(spef_path)
    ranked = sorted((c, n) for n, c in caps.items() if n in lengths)[-count:][::-1]
    by_layer = defaultdict(lambda: [0.0, 0.0])
    errors = []
    print(f"{'net':40s} {'length um':>10s} {'est fF':>8s} {'spef fF':>8s} {'ratio':>6s}  layers")
    for cap, net in ranked:
        total = sum(lengths[net].values())
        missing = [k for k, l in lengths[net].items() if l > 0 and k not in layer_rc]
        if missing:
            sys.exit(f"{net}: no estimate for {' '.join(missing)}")
        estimate = sum(l * layer_rc[k][1] for k, l in lengths[net].items())
        layers = ' '.join(f"{k}:{v:.0f}" for k, v in sorted(lengths[net].items()) if v > 0)
        print(f"{net[:40]:40s} {total:10.0f} {estimate*1e3:8.1f} {cap*1e3:8.1f} {cap/estimate if estimate else 0:6.2f}  {layers}")
        errors.append((estimate - cap) / cap)
        # Per layer: attribute the extracted capacitance in proportion to the estimate
        for k, l in lengths[net].items():
            if estimate and layer_rc[k][1]:
                share = l * layer_rc[k][1] / estimate
                by_layer[k][0] += l
                by_layer[k][1] += cap * share
    print()
    for k, (l, c) in sorted(by_layer.items()):
        print(f"{k:10s} length {l:9.0f} um, extracted {c/l*1e6 if l else 0:7.1f} fF/mm against estimate {layer_rc[k][1]*1e6:7.1f} fF/mm")

    print(f"\nEstimate against extraction over these nets: mean {100 * sum(errors) / len(errors):+.1f}%, "
          f"worst {100 * max(errors, key=abs):+.1f}%")

main()

