# Current databases against the committed fingerprint of release 1.0
import gzip
import sys
import zlib

SHOWN = 10


class Unreadable(Exception):
    pass


def read(path, levels):
    try:
        with open(path, "rb") as file:
            data = file.read()
        if data[:2] == b"\x1f\x8b":
            data = gzip.decompress(data)
        lines = data.decode().splitlines()
    except (OSError, EOFError, zlib.error, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    if not lines or not lines[0].startswith("# Generated"):
        raise Unreadable(f"{path}: no generated-file header")

    blocks, instances, layers = {}, {}, {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) == 8 and fields[0] == "block" and all(field.isdigit() for field in fields[2:]):
            table, key, value = blocks, fields[1], tuple(fields[2:])
        elif len(fields) == 7 and fields[0] == "instance" and fields[4].lstrip("-").isdigit() \
                and fields[5].lstrip("-").isdigit():
            table, key, value = instances, (fields[1], fields[2]), tuple(fields[3:])
        elif len(fields) == 5 and fields[0] == "layer" and len(fields[4]) == 64:
            table, key, value = layers, (fields[1], fields[2]), tuple(fields[3:])
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line[:120]}")
        if key in table:
            raise Unreadable(f"{path}:{number}: {fields[0]} {' '.join(key)} given twice")
        table[key] = value

    for level in levels:
        count = sum(1 for key in instances if key[0] == level)
        if level not in blocks:
            raise Unreadable(f"{path}: no block line for {level}")
        if int(blocks[level][-1]) != count or count == 0:
            raise Unreadable(f"{path}: {level} has {count} instance lines, its block line says {blocks[level][-1]}")
        if not any(key[0] == level for key in layers):
            raise Unreadable(f"{path}: no base layer hashes for {level}")
    extra = sorted(set(blocks) - set(levels))
    if extra:
        raise Unreadable(f"{path}: levels {', '.join(extra)} not asked for")
    return blocks, instances, layers


def placed(value):
    master, x, y, orientation = value
    return f"{master} at ({x}, {y}) {orientation}"


if len(sys.argv) < 4:
    print("FAIL check-fingerprint: usage: fingerprint_compare.py RELEASED CURRENT LEVEL [LEVEL ...]")
    sys.exit(1)
released_path, current_path = sys.argv[1:3]
levels = sys.argv[3:]
try:
    released = read(released_path, levels)
    current = read(current_path, levels)
except Unreadable as error:
    print(f"FAIL check-fingerprint: cannot compare: {error}")
    sys.exit(1)

failed = False
for level in levels:
    (old_blocks, old_instances, old_layers), (new_blocks, new_instances, new_layers) = released, current
    problems = []
    if old_blocks[level] != new_blocks[level]:
        problems.append(f"outline or count: dbu, die and instances {' '.join(old_blocks[level])} in release 1.0, "
                        f"{' '.join(new_blocks[level])} now")

    names = sorted({key[1] for key in list(old_instances) + list(new_instances) if key[0] == level})
    changed = []
    for name in names:
        old, new = old_instances.get((level, name)), new_instances.get((level, name))
        if old != new:
            changed.append((name, old, new))
    if changed:
        missing = sum(1 for _, _, new in changed if new is None)
        added = sum(1 for _, old, _ in changed if old is None)
        counted = f"{len(changed)} instance differs" if len(changed) == 1 else f"{len(changed)} instances differ"
        problems.append(f"{counted} ({missing} missing, {added} added, "
                        f"{len(changed) - missing - added} moved, turned or of another master)")
        for name, old, new in changed[:SHOWN]:
            before = placed(old) if old else "absent"
            after = placed(new) if new else "absent"
            problems.append(f"  instance {name}: {before} in release 1.0, {after} now")
        if len(changed) > SHOWN:
            problems.append(f"  and {len(changed) - SHOWN} more")

    for key in sorted({key for key in list(old_layers) + list(new_layers) if key[0] == level},
                      key=lambda key: tuple(int(part) for part in key[1].split("/"))):
        old, new = old_layers.get(key), new_layers.get(key)
        if old is None:
            problems.append(f"layer {key[1]} {new[0]}: not in release 1.0")
        elif new is None:
            problems.append(f"layer {key[1]} {old[0]}: in release 1.0, missing now")
        elif old != new:
            problems.append(f"layer {key[1]} {new[0]}: hash differs")

    instance_count = sum(1 for key in new_instances if key[0] == level)
    layer_count = sum(1 for key in new_layers if key[0] == level)
    if problems:
        failed = True
        print(f"{level}: differs from release 1.0 ({instance_count} instances, {layer_count} base layers now)")
        for problem in problems:
            print(f"  {problem}")
    else:
        print(f"{level}: same as release 1.0 ({instance_count} instances, {layer_count} base layers)")

if failed:
    print("FAIL check-fingerprint")
    sys.exit(1)
print("check-fingerprint: pass")
