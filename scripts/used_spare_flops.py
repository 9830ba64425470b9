"""The spare flops that a metal fix has connected, as its configuration lists them."""

import re

NAME = re.compile(r"spare_\w+_sdf\w+_\d+$")


class ListError(Exception):
    pass


def read(path):
    """Instance names of the list, one a line, '#' starting a comment. An
    empty list is allowed; a missing file, a name that is no spare flop's or
    a name given twice is an error."""
    names = []
    try:
        handle = open(path)
    except OSError as error:
        raise ListError(f"cannot read the used spare flops: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 1 or not NAME.match(words[0]):
                raise ListError(f"{path}:{number}: '{line.strip()}' is not one spare flop's instance name")
            if words[0] in names:
                raise ListError(f"{path}:{number}: {words[0]} is listed twice")
            names.append(words[0])
    return names
