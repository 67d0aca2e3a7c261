# Global route grid

import bisect
from pathlib import Path


class GridError(Exception):
    pass


class RouteGrid:
    """Tracks and demand of every gcell edge of one global route.

    The usage in the router's grid also counts the tracks that blockages and
    the capacity adjustment take, so the demand is counted from the route
    segments, and the tracks after adjustment are the tracks less the usage
    plus the demand. Entry (x, y) of a horizontal layer is the edge to gcell
    (x + 1, y), and of a vertical layer the edge to (x, y + 1).
    """

    def __init__(self, grid_file, segments_file):
        self.layers = {}
        self.capacity = {}
        self.usage = {}
        self.demand = {}
        self._read_grid(Path(grid_file))
        self.wire_length = 0.0
        self.layer_length = {layer: 0.0 for layer in self.layers}
        self.vias = 0
        self.nets = 0
        self._read_segments(Path(segments_file))
        self._check()

    def _read_grid(self, path):
        if not path.is_file():
            raise GridError(f"no route grid {path}")
        layer = None
        ended = False
        with path.open() as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                where = f"{path}:{number}"
                try:
                    if fields[0] in ("capacity", "usage") and len(fields) == 3 and layer is not None:
                        row = int(fields[1])
                        values = [int(value) for value in fields[2].split()]
                        if len(values) != len(self.grid_x):
                            raise GridError(f"{where}: {len(values)} gcells in a row of {len(self.grid_x)}")
                        getattr(self, fields[0])[layer][row] = values
                    elif fields[0] == "layer" and len(fields) == 4:
                        layer = fields[1]
                        if fields[2] not in ("HORIZONTAL", "VERTICAL"):
                            raise GridError(f"{where}: layer {layer} has direction {fields[2]}")
                        self.layers[layer] = fields[2]
                        self.capacity[layer] = {}
                        self.usage[layer] = {}
                    elif fields[0] == "dbu" and len(fields) == 2:
                        self.dbu = int(fields[1])
                    elif fields[0] in ("grid_x", "grid_y") and len(fields) == 2:
                        setattr(self, fields[0], [int(value) for value in fields[1].split()])
                    elif fields[0] == "segments" and len(fields) == 2:
                        self.segments_size = int(fields[1])
                    elif fields[0] == "end" and len(fields) == 1:
                        ended = True
                    else:
                        raise GridError(f"{where}: cannot read this line\n  {line.rstrip()[:120]}")
                except ValueError:
                    raise GridError(f"{where}: cannot read a number\n  {line.rstrip()[:120]}")
        if not ended or not self.layers or not hasattr(self, "segments_size"):
            raise GridError(f"{path} has no end line, no layer or no segment file size, so it is cut short")
        for layer in self.layers:
            for table in (self.capacity, self.usage):
                if sorted(table[layer]) != list(range(len(self.grid_y))):
                    raise GridError(f"{path}: layer {layer} lacks rows")
            self.demand[layer] = [[0] * len(self.grid_x) for _ in self.grid_y]

    def column(self, x):
        return bisect.bisect_right(self.grid_x, x) - 1

    def row(self, y):
        return bisect.bisect_right(self.grid_y, y) - 1

    def _read_segments(self, path):
        if not path.is_file():
            raise GridError(f"no route segments {path}")
        if path.stat().st_size != self.segments_size:
            raise GridError(f"{path} holds {path.stat().st_size} bytes, but the grid was written beside one of "
                            f"{self.segments_size} bytes")
        net = None
        edges = set()
        inside = False

        def close_net():
            for layer, x, y in edges:
                self.demand[layer][y][x] += 1
            edges.clear()

        with path.open() as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                where = f"{path}:{number}"
                if len(fields) == 6 and inside:
                    try:
                        x1, y1, x2, y2 = int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4])
                    except ValueError:
                        raise GridError(f"{where}: cannot read this segment\n  {line.rstrip()}")
                    first, second = fields[2], fields[5]
                    if first != second:
                        self.vias += 1
                        continue
                    if first not in self.layers:
                        raise GridError(f"{where}: segment on layer {first}, which the grid does not hold")
                    if self.layers[first] == "HORIZONTAL":
                        if y1 != y2:
                            raise GridError(f"{where}: a segment on horizontal {first} changes y")
                        row = self.row(y1)
                        for column in range(self.column(min(x1, x2)), self.column(max(x1, x2))):
                            edges.add((first, column, row))
                    else:
                        if x1 != x2:
                            raise GridError(f"{where}: a segment on vertical {first} changes x")
                        column = self.column(x1)
                        for row in range(self.row(min(y1, y2)), self.row(max(y1, y2))):
                            edges.add((first, column, row))
                    length = (abs(x2 - x1) + abs(y2 - y1)) / self.dbu
                    self.wire_length += length
                    self.layer_length[first] += length
                elif len(fields) == 1 and fields[0] == "(" and net is not None and not inside:
                    inside = True
                elif len(fields) == 1 and fields[0] == ")" and inside:
                    close_net()
                    inside = False
                    net = None
                elif len(fields) == 1 and not inside and net is None:
                    net = fields[0]
                    self.nets += 1
                elif not fields:
                    continue
                else:
                    raise GridError(f"{where}: cannot read this line\n  {line.rstrip()}")
        if inside or net is not None:
            raise GridError(f"{path}: the last net is not closed, so the file is cut short")

    def _check(self):
        for layer in self.layers:
            for y, row in enumerate(self.demand[layer]):
                for x, demand in enumerate(row):
                    if demand > self.usage[layer][y][x]:
                        raise GridError(f"layer {layer} gcell ({x}, {y}): {demand} routes but a usage of "
                                        f"{self.usage[layer][y][x]}, so the grid and the segments disagree")

    def edges(self, layer):
        """Yield (x, y, tracks after adjustment, demand) of every edge of a layer."""
        horizontal = self.layers[layer] == "HORIZONTAL"
        last_x = len(self.grid_x) - (1 if horizontal else 0)
        last_y = len(self.grid_y) - (0 if horizontal else 1)
        for y in range(last_y):
            capacity = self.capacity[layer][y]
            usage = self.usage[layer][y]
            demand = self.demand[layer][y]
            for x in range(last_x):
                yield x, y, capacity[x] - usage[x] + demand[x], demand[x]

    def edge(self, layer, x, y):
        demand = self.demand[layer][y][x]
        return self.capacity[layer][y][x] - self.usage[layer][y][x] + demand, demand

    def gcell_box(self, x, y, die):
        """Box of a gcell in microns, the last row and column reaching the die edge."""
        x1 = self.grid_x[x + 1] / self.dbu if x + 1 < len(self.grid_x) else die[2]
        y1 = self.grid_y[y + 1] / self.dbu if y + 1 < len(self.grid_y) else die[3]
        return self.grid_x[x] / self.dbu, self.grid_y[y] / self.dbu, x1, y1
