# ==============================================================================
# database_copy.py
# Database read and copy of the fault scripts
# ==============================================================================

import odb
from openroad import Design, Tech

technology = Tech()


def read_database(parser):
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    design = Design(technology)
    design.readDb(arguments.odb)
    return arguments, design


def write_database(design, path):
    odb.write_db(design.getDb(), path)
