Register-port capture against late data
=======================================

The register port could have captured address and data before they arrived:
``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` leave the requester
on one ``cfg_clk`` edge and may each arrive up to 4.5 ns later, while a request
synchronized straight from the pin is acted on 2.5 to 3.75 ns after it
arrives. The design registers ``cfg_req`` in a ``cfg_clk`` flop first, so the
other pins have a full ``cfg_clk`` period to settle (Lannion-IRF design review,
R10).

The bench run cfgport drives the request and the data with separate delays
inside the 4.5 ns budget, among them a request at 0.1 ns with data at 4.5 ns.
To see that the run covers the case, a scratch copy of the RTL in which the
request flop was replaced by a wire (``request = cfg_req & ~cfg_reset_cfg``)
was built with the same bench and run with ``+test=cfgport +seed=7``::

   ERROR cycle 5606: register port read 98: expected 00013630 (or 00013630), seen 00070060
   ERROR cycle 5774: register port read 101: expected 00000000 (or 00000000), seen 00056000

The run ended in BENCH FAIL. The design as committed passes the same run.
The copy was built under build/ and is not part of the repository.
