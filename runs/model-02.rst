model-02: core reset in steps in the protocol model
===================================================

The interface specification now takes a core reset in steps (section Reset of
one domain alone). When ``core_rst_n`` falls the host ports stop taking
addresses, DB_REQ and RUN writes (``core_accept`` low), while held bursts,
doorbell acknowledges and the engine carry on. Some core cycles later the core
logic enters reset, and only when ``core_alive`` falls in ``host_clk`` does the
host drop the link, the FIFO contents, the request bits and a raised RUN
request. The shared-memory model used to take all of this as one step in both
clocks. At commit a73a842 it has one rule for each step and three for the
release (core logic, then ``core_alive``, then ``core_accept``), and a pin
released before the entry is a pulse that only pauses the ports. The host reset
stays one step.

We also added RUN writes (one run bit, the four-phase request and its copies),
checked in the doorbell half, and one assertion in every AW, AR, DB_REQ and RUN
take that the core logic is not in reset. Variant 5 stops the ports only at the
cut, and variant 6 cuts and clears the doorbells at the pin while the core
logic still runs. Four covers keep the new windows reachable: a burst served
after the ports stop, a W beat taken between the entry and the cut, a burst
served across a short pulse, and a RUN answer waiting for ``core_accept``.

Acknowledge ahead of core_alive
-------------------------------

The first run of the doorbell half failed "no pending request without a ring"
in 1,627 states. The host rang core 1, core 1 acknowledged, the host read the
ring complete and the core logic entered reset, clearing the acknowledge. That
cleared bit crossed to ``host_clk`` before ``core_alive`` fell, so DB_PENDING
showed a request that nobody had rung, with CORE_RESET still 0. With the
invariant switched off, the next failure (15,068 states) was a second ring,
cancelled by the same reset, read complete.

The RTL has this window for one host edge, because the acknowledge copies and
``core_alive`` cross through separate synchronizers. The register port already
judges an IRQ_STATUS fall one edge late for this reason, but DB_PENDING and
DB_ACK show the copies at once. A host that reads RESET_FLAGS in a later access
than DB_PENDING always sees CORE_RESET set by then, so the model now holds the
copies until the cut, and the findings add the read order as a decision the
specification must state. The specification does not state it yet. Delaying
the copies that DB_PENDING and DB_ACK show by one more host edge would close
the window in the RTL instead.

While adding RUN writes, three runs failed on faults of the model itself.
Twice the core took a request copy left over from before a reset and read an
undefined run value. In the RTL the core takes a request only once the link is
back, and its copy has followed by then, so the model clears the core's copy at
either reset, as it does for the doorbell copies. Once the port took an
acknowledge from before a host reset as the answer to a new write. By our
reading of the RTL the first new request comes at least four host edges after
the reset, when the old acknowledge has crossed and holds it back, so a host
reset now clears the whole RUN handshake, as it clears a doorbell pair.

Results
-------

Every run used four threads on the shared build machine, from ``make model``,
``make model-variants`` and ``make model-full`` with ``MODEL_THREADS=4`` and
variants 5 and 6 by hand with ``run_model.sh``. The figures before the change
are those of the findings at the previous commit.

.. list-table::
   :header-rows: 1

   * - Run
     - States before
     - Time before
     - States after
     - Time after
     - Result
   * - ``shm_doorbells``
     - 38,772
     - 1 s
     - 3,514,096
     - 47 s
     - no error
   * - ``shm_bridge``
     - 42,648
     - 1 s
     - 132,784
     - 1 s
     - no error
   * - ``shm_protocol`` (``make model-full``)
     - 15,359,128
     - 252 s
     - 46,195,264
     - 877 s
     - no error
   * - ``access_pipeline``
     - 1,788,928
     - 160 s
     - 1,788,928
     - 157 s
     - no error

Without RUN writes the doorbell half had 114,800 states, so the steps alone
tripled both halves and RUN writes took the doorbell half up thirty times. The
combined run spends about 300 s exploring and the rest in the liveness proof.

::

    shm_doorbells               3514096 states    47 s  no error
    shm_bridge                   132784 states     1 s  no error
    access_pipeline             1788928 states   157 s  no error
    shm_protocol               46195264 states   877 s  no error

Every variant fails, each on the check it was written for.

.. list-table::
   :header-rows: 1

   * - Variant
     - Half
     - States
     - Failure
   * - 1, FIFOs keep their entries
     - bridge
     - 252
     - invariant "every write beat has its address"
   * - 2, cut write answered at once
     - bridge
     - 671
     - "B before WLAST"
   * - 3, one shared acknowledge handshake
     - doorbells
     - 3,887,344
     - liveness "every ring is answered"
   * - 4, no reset flags
     - doorbells
     - 865
     - "request seen complete before the core acknowledged"
   * - 5, ports stop only at the cut
     - bridge
     - 56
     - "transfer taken while the core logic is in reset" (an AW)
   * - 5, ports stop only at the cut
     - doorbells
     - 595
     - "transfer taken while the core logic is in reset" (a ring)
   * - 6, cut and doorbell clear at the pin
     - bridge
     - 9,227
     - "write beat of another burst"
   * - 6, cut and doorbell clear at the pin
     - doorbells
     - 1,191
     - invariant "no pending request without a ring"

In variant 6 a pulse too short for a reset cuts a one-beat write at the host
while the engine still holds it, and the next write's beat lands in the old
burst. In its doorbell half core 1 has seen its request when the pulse clears
it at the host, so core 1 still sees it pending after the host has dropped its
ring. The pipeline's variants failed as before (446,396, 95,774 and 10,236
states).

We also undid three rules in copies of the model, once each. Without the
acknowledge copies held until the cut, the doorbell half fails "no pending
request without a ring" (38,223 states). With a RUN write acknowledged while
``core_accept`` is low, a core answers it after a short pulse, the pin falls
again, the entry clears the run bit and the port acknowledges the write ("RUN
write acknowledged without its run bits", 4,821 states). With ``core_alive``
rising before the slave latches its cut, the rest of a cut write goes into the
W FIFO with no address (2,477 states).

Open points
-----------

``make model-full`` no longer fits the five-minute default of
``MODEL_TIMEOUT`` and was run with ``MODEL_TIMEOUT=1500``. ``make
model-variants`` runs variants 1 to 4 only, so variants 5 and 6 were run by
hand. The model does not cover IRQ_STATUS (the rule that an acknowledge
cleared at the entry raises no interrupt), the bridge's link handshake, more
than one run bit, or the host reset in more than one step.
