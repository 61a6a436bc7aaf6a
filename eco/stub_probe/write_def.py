import sys

import odb

import shapes

database, block = shapes.read_database(sys.argv[1])
odb.write_def(block, sys.argv[2])
