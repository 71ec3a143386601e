import re

token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]")
keywords = {"input", "output", "inout", "wire", "reg", "logic"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def is_constant(token):
    return re.fullmatch(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+", token) is not None


def model_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as source:
            text = strip_comments(source.read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]+\]\s*)?(\w+(?:\s*,\s*\w+)*)", module.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[module.group(1)] = names - keywords
    return outputs


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = strip_comments(source.read())
        tokens = token_pattern.findall(text)
        self.instances = {}
        self.ports = {}
        self.parent = {}
        self.constants = set()
        self.module = None
        self.parse(tokens)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def net_expression(self, tokens, index):
        # one bit, a bit select, a constant or a concatenation, as a list of bit names
        if tokens[index] == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = self.net_expression(tokens, index)
                bits.extend(part)
            return bits, index + 1
        token = tokens[index]
        if is_constant(token):
            name = "constant " + token
            self.constants.add(name)
            return [name], index + 1
        name = identifier(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            name = "%s[%s]" % (name, tokens[index + 1])
            index += 3
        return [name], index

    def parse(self, tokens):
        index = tokens.index("module")
        self.module = identifier(tokens[index + 1])
        index = tokens.index(";", index) + 1
        while index < len(tokens) and tokens[index] != "endmodule":
            token = tokens[index]
            end = tokens.index(";", index)
            if token in ("input", "output", "inout"):
                self.declare_ports(token, tokens[index + 1:end])
            elif token == "assign":
                left, after = self.net_expression(tokens, index + 1)
                right, after = self.net_expression(tokens, after + 1)
                for first, second in zip(left, right):
                    self.union(first, second)
            elif token not in ("wire", "supply0", "supply1", "tri"):
                self.parse_instance(tokens, index, end)
            index = end + 1

    def declare_ports(self, direction, body):
        width = None
        names = []
        position = 0
        while position < len(body):
            if body[position] == "[":
                width = (int(body[position + 1]), int(body[position + 3]))
                position += 5
                continue
            if body[position] != ",":
                names.append(identifier(body[position]))
            position += 1
        for name in names:
            if width is None:
                self.ports[name] = direction
                continue
            low, high = sorted(width)
            for bit in range(low, high + 1):
                self.ports["%s[%d]" % (name, bit)] = direction

    def parse_instance(self, tokens, index, end):
        master = tokens[index]
        name = identifier(tokens[index + 1])
        pins = {}
        position = index + 3
        while position < end:
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            bits, position = self.net_expression(tokens, position)
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
        self.instances[name] = (master, pins)

    def drivers(self, outputs):
        # net root -> list of (instance, pin); input ports and constants drive as themselves
        driven = {}
        for name, (master, pins) in self.instances.items():
            names = outputs.get(master, set())
            for pin, net in pins.items():
                if pin.split("[")[0] in names:
                    driven.setdefault(self.find(net), []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                driven.setdefault(self.find(port), []).append((None, port))
        for constant in self.constants:
            driven.setdefault(self.find(constant), []).append((None, constant))
        return driven
