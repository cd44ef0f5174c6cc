from .node import *  # noqa: F401,F403
from .image import Image, RootEntry  # noqa: F401
from .table import Route, Table, build, update  # noqa: F401
from .walk import Result, lookup, brute_force  # noqa: F401
