# ---------------------------------------------------------------------------
# sim.mk
# Simulator command of the simulation checks
# ---------------------------------------------------------------------------

# $(call simulate,FILES,TOP,LOG,PLUSARGS,DEFINES)
# Four states, every register and memory starting unknown. The kits' timing
# checks fire on the zero-delay clocks of a netlist, so specify blocks are
# left out at every level.
simulate = \
    $(POPPY) sim --top $(2) --threads $(THREADS) -nospecify \
        $(addprefix -D,$(5)) $(1) $(4) > $(3) 2>&1

# $(call simulate_cached,FILES,TOP,LOG,PLUSARGS,DEFINES,CACHE,INCLUDES)
# One thread, for runs side by side. The first run builds the image into
# CACHE and every later run of the same sources takes it from there.
simulate_cached = \
    $(POPPY) sim --top $(2) --threads 1 --cache $(6) -nospecify \
        $(addprefix -D,$(5)) $(addprefix -I,$(7)) $(1) $(4) > $(3) 2>&1

# $(call simulator_command,FILES,TOP,CACHE)
# One thread and a cached image, without log or plusargs, for scripts that
# start many runs of one compile themselves.
simulator_command = \
    $(POPPY) sim --top $(2) --threads 1 --cache $(3) -nospecify $(1)

# $(call simulate_over,FILES,LIBRARY,TOP,LOG,PLUSARGS)
# LIBRARY is read with -v, so its modules serve only where FILES define none
# of the same name. A module of FILES thus replaces the kit's cell model.
simulate_over = \
    $(POPPY) sim --top $(3) --threads $(THREADS) -nospecify \
        -v $(2) $(1) $(5) > $(4) 2>&1

# $(call simulator_command_over,FILES,TOP,CACHE,LIBRARY): simulator_command
# with LIBRARY read as simulate_over reads it
simulator_command_over = \
    $(POPPY) sim --top $(2) --threads 1 --cache $(3) -nospecify -v $(4) $(1)
