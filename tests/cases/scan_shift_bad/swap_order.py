import sys

source_path, target_path, chain = sys.argv[1], sys.argv[2], sys.argv[3]

with open(source_path) as source:
    lines = source.read().split("\n")
rows = [number for number, line in enumerate(lines) if line.split()[:2] == ["element", chain]]
if len(rows) < 4:
    sys.exit("swap_order: chain %s has %d elements in %s" % (chain, len(rows), source_path))

# two neighbours in the middle of the chain trade places, each keeping the other's position number
first, second = rows[len(rows) // 2], rows[len(rows) // 2 + 1]
head_first, tail_first = lines[first].split(" ", 3)[:3], lines[first].split(" ", 3)[3]
head_second, tail_second = lines[second].split(" ", 3)[:3], lines[second].split(" ", 3)[3]
lines[first] = " ".join(head_first + [tail_second])
lines[second] = " ".join(head_second + [tail_first])
with open(target_path, "w") as target:
    target.write("\n".join(lines))
print("swap_order: chain %s, %s and %s swapped" % (chain, tail_first.split()[0], tail_second.split()[0]))
