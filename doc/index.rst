Kidlingtone-NTB
===============

Kidlingtone-NTB is the receive buffer of the non-transparent bridge in a 128-lane PCIe Gen5 fabric
switch, serving four x16 ports on ASAP7 at 1.15 GHz.

=================================================  ===========================================================
document                                           content
=================================================  ===========================================================
`Specification and plan <plan.rst>`_               design, data flow, budgets, clocks, resets, floorplan, power
`Interfaces and registers <interface.rst>`_        pins, handshakes, registers and outcomes, for verification
`Integration notes <integration.rst>`_             what the chip and software must provide
`Design review <design_review.rst>`_               findings on the plan, their fixes and covering runs
`Verification <verification.rst>`_                 testbench, reference model and runs
`Model checking <model_checking.rst>`_             Murphi models of the ordering and credit protocol
`Release 1.1 <release_1.1.rst>`_                   what 1.1 contains, its release sign-off, what is open
`Release 1.0 <release_1.0.rst>`_                   what 1.0 contains, its release sign-off, what is open
=================================================  ===========================================================
