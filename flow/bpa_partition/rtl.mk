# the partition's sources, in dependency order, from its design description
PARTITION_JSON := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../designs/bpa_partition.json)
PARTITION_RTL := $(patsubst rtl/%,%,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PARTITION_JSON)))
