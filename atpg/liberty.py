# ---------------------------------------------------------------------------
# liberty.py
# Liberty reader and cell logic functions
# ---------------------------------------------------------------------------

import re
from dataclasses import dataclass, field
from pathlib import Path

# Newlines are tokens, because a simple attribute may end at one with no ';'
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(path):
    """The library group of a Liberty file."""
    path = Path(path)
    if not path.is_file():
        raise LibertyError(f"no Liberty file {path}")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group_body(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return
            if name in (";", "\n"):
                continue
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            mark = tokens[position] if position < len(tokens) else ""
            if mark == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}", "\n"):
                    value.append(unquote(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                while position < len(tokens) and tokens[position] == "\n":
                    position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, args)
            else:
                raise LibertyError(f"{path}: unexpected '{mark}' after '{name}'")
        if group.kind != "file":
            raise LibertyError(f"{path}: group {group.kind} is not closed")

    top = Group("file", [])
    group_body(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


# ---------------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------------

# Inversion binds tightest, then XOR, then AND (also by juxtaposition), then OR
EXPRESSION = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def expression(text):
    """A parse tree of a Liberty function: a pin name, 0 or 1, or a tuple
    (operator, operands...)."""
    words = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION.match(text, position)
        if not match:
            raise LibertyError(f"can't read function '{text}' at '{text[position:]}'")
        words.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return words[index] if index < len(words) else None

    def take():
        nonlocal index
        index += 1
        return words[index - 1]

    def unary():
        word = take() if peek() is not None else None
        if word is None:
            raise LibertyError(f"function '{text}' ends early")
        if word == "!":
            node = ("not", unary())
        elif word == "(":
            node = either()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in '{text}'")
        elif word in ("0", "1"):
            node = int(word)
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", word):
            node = word
        else:
            raise LibertyError(f"unexpected '{word}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if index != len(words):
        raise LibertyError(f"text left over in function '{text}'")
    return tree


def names(tree):
    if isinstance(tree, str):
        return {tree}
    if isinstance(tree, int):
        return set()
    found = set()
    for operand in tree[1:]:
        found |= names(operand)
    return found


def evaluate(tree, values):
    if isinstance(tree, int):
        return tree
    if isinstance(tree, str):
        if tree not in values:
            raise LibertyError(f"function uses {tree}, which is not an input")
        return values[tree]
    operator = tree[0]
    if operator == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if operator == "and":
        return left & right
    if operator == "or":
        return left | right
    return left ^ right


def table(tree, inputs):
    """Bit i is the value for assignment i, input k being bit k of i."""
    value = 0
    for assignment in range(1 << len(inputs)):
        values = {pin: (assignment >> bit) & 1 for bit, pin in enumerate(inputs)}
        value |= evaluate(tree, values) << assignment
    return value
